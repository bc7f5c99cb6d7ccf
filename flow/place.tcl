source $::env(FLOW_DIR)/common.tcl
read_db $results/4_pdn.odb

# spare cells, fixed before global placement
source $::env(FLOW_DIR)/spares.tcl

# pairs of the stepping field, fixed and dont_touch before any repair
source $::env(FLOW_DIR)/stepping.tcl
stepping_place

read_constraints $::env(SDC)
check_constraints

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

source $::env(FLOW_DIR)/bank_regions.tcl
bank_regions
global_placement -timing_driven -density $::env(PLACE_DENSITY)
bank_regions_release

# electrical and setup repair before the tree, then legal places
estimate_parasitics -placement
repair_design
with_output_to_variable before_repair {
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
}
repair_timing -setup
detailed_placement
check_placement
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set timing [open $results/5_place_timing.rpt w]
puts $timing "== setup before timing repair\n$before_repair"
foreach {label command} {
    setup {report_worst_slack -max}
    wns {report_wns}
    tns {report_tns}
    hold {report_worst_slack -min}
    area {report_design_area}
    paths {report_checks -path_delay max -group_path_count 20 -format end}
    worst {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3}
} {
    with_output_to_variable text $command
    puts $timing "== $label\n$text"
}
close $timing

save_stage 5_place
write_verilog $results/5_place.v

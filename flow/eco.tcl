source $::env(FLOW_DIR)/corners.tcl
# the routed layout and the parasitics that sign-off extracted from it
read_db $::env(ECO_FROM)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set block [ord::get_db_block]

# cells as routed, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Shift paths are timed with the scan and test pins free, as in the route stage, so that the reset bypass of
# test mode meets its bound too.
unset_case_analysis [get_ports {scan_en test_mode}]
remove_fillers
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# every net on a new, resized or moved cell is routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"

# Antenna repair is left out: on a routed layout it recomputes every net from its global route and puts
# jumpers on nets whose wires it keeps, which the detailed router then cannot join. check_antennas below and
# sign-off judge the touched nets.
global_route -end_incremental
detailed_route -output_drc $results/6_final_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
save_stage 6_final
write_verilog $results/6_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set timing [open $results/6_final_timing.rpt w]
foreach {label command} {
    setup_slow {report_checks -path_delay max -scenes slow -format slack_only}
    hold_fast {report_checks -path_delay min -scenes fast -format slack_only}
    tns {report_tns}
    antennas {check_antennas}
    worst {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3}
} {
    with_output_to_variable text $command
    puts $timing "== $label\n$text"
}
close $timing

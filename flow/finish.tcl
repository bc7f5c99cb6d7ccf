source $::env(FLOW_DIR)/corners.tcl
read_db $results/5_3_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction drops the router's patches, so every output is written first.
save_stage 6_final
write_verilog $results/6_final.v

# layout checks
check_placement
check_supplies
set antennas [check_antennas]
set faults [wiring_faults]
drt::check_drc -output_file $results/6_final_drc.rpt
set violations 0
set report [open $results/6_final_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type} $line]} {
        incr violations
    }
}
close $report
puts "finish: $violations routing violations, $antennas antenna violations, $faults wiring faults"

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set timing [open $results/6_final_timing.rpt w]
puts $timing "== checks\nrouting violations $violations\nantenna violations $antennas\nwiring faults $faults\n"
foreach {label command} {
    setup_slow {report_checks -path_delay max -scenes slow -format slack_only}
    hold_slow {report_checks -path_delay min -scenes slow -format slack_only}
    setup_fast {report_checks -path_delay max -scenes fast -format slack_only}
    hold_fast {report_checks -path_delay min -scenes fast -format slack_only}
    tns {report_tns}
    skew {report_clock_skew}
    area {report_design_area}
    worst {report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout cap slew} -digits 3}
    hold {report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3}
} {
    with_output_to_variable text $command
    puts $timing "== $label\n$text"
}
close $timing

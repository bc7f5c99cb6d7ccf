source $::env(FLOW_DIR)/corners.tcl
read_db $results/5_2_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set block [ord::get_db_block]

# signals on Metal2 to Metal5, the clock trunk on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set trunk {}
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
        lappend trunk [$net getName]
    }
}
route_nets_on Metal4-Metal5 [get_nets $trunk]

# Capacity held back for pin access and detailed routing: a fifth on Metal2 and Metal3, a twentieth above. With
# the bank logic kept in its channels (flow/bank_regions.tcl) and the wider gap between the columns, the global
# route ends without overflow at these settings (runs/route_overflow.rst).
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# jumpers of the stepping field, held until the last repair
source $::env(FLOW_DIR)/stepping.tcl
stepping_reserve

global_route_clean $results/5_3_congestion.rpt

# repair on global routes, shift paths included
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin 0.03
# Hold into the macros keeps 0.1 ns more in hand than the 0.03 ns elsewhere, since their inputs need up to 1.4 ns
# of hold. So do the registers at the input ports, whose budgets count from each mode's own mean arrival.
set guarded_clocks [guarded_clock_pins]
set_clock_uncertainty -hold 0.15 [get_pins $guarded_clocks]
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold [get_pins $guarded_clocks]
detailed_placement
global_route -end_incremental
# The incremental update reroutes only the repaired nets and can leave a few edges over capacity: a whole route
# again removes that before detailed routing, and stops the stage if it cannot.
global_route_clean $results/5_3_congestion_repaired.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

detailed_route -output_drc $results/5_3_route_drc.rpt -verbose 1

# repair on extracted wires, with the routes mended after each round; shift paths and the macros' hold margin as before
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_uncertainty -hold 0.15 [get_pins $guarded_clocks]
# Sign-off reads these rules with 12% more capacitance at the slow corner and 12% less at the fast one, which the
# margins stand in for: long nets lost up to 0.35 ns of setup there.
repair_on_extracted_wires -extract_args [list -ext_model_file $rules] -setup_margin 0.25 -hold_margin 0.05 \
    -design_args {-cap_margin 15 -slew_margin 10}
unset_clock_uncertainty -hold [get_pins $guarded_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Clock wires that detour round the crowded channel mouths skew the tree; it is evened out on its routes.
# A revision that holds its tree to a clock slew (CLOCK_ROUTED_SLEW) has the routed rounds judged by it, and its
# branch drivers (those that drive clock buffers) keep their size. The rounds judge slew at the registers only, and
# sized the drivers of upper branch nets down to sg13g2_buf_2, whose leaf buffers then saw up to 0.149 ns.
set even_args {}
if {[info exists ::env(CLOCK_ROUTED_SLEW)] && $::env(CLOCK_ROUTED_SLEW) ne ""} {
    set even_args [list -max_slew $::env(CLOCK_ROUTED_SLEW)]
    set branch_drivers 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
        if {$driver ne "" && $buffers && ![$driver isDoNotTouch]} {
            $driver setDoNotTouch 1
            incr branch_drivers
        }
    }
    puts "route: $branch_drivers clock branch drivers keep their size"
}
even_clock_tree -max_skew 0.3 {*}$even_args -extract_args [list -ext_model_file $rules]

stepping_release

# Fill goes in last, and none of it is decap, whose Metal1 breaks spacing rules beside wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
save_stage 5_3_route

# timing on extracted wires, after the database is written since extraction drops the router's patches
extract_parasitics -ext_model_file $rules -for_timing
set timing [open $results/5_3_route_timing.rpt w]
foreach {label command} {
    setup_slow {report_checks -path_delay max -scenes slow -format slack_only}
    hold_fast {report_checks -path_delay min -scenes fast -format slack_only}
    tns {report_tns}
    antennas {check_antennas}
    area {report_design_area}
    worst {report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout cap slew} -digits 3}
} {
    with_output_to_variable text $command
    puts $timing "== $label\n$text"
}
close $timing

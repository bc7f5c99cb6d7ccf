source $::env(FLOW_DIR)/common.tcl
foreach lib [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS) $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)] {
    read_liberty $lib
}
set libraries(slow) [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
set libraries(typ) [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS)]
set libraries(fast) [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]

# the routed layout and the parasitics that sign-off extracted from it
read_db $::env(ECO_FROM)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set block [ord::get_db_block]
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
dict for {corner name} $corners {
    read_spef -name $corner $::env(ECO_SPEF_DIR)/$name.spef
}

# Every mode of sign-off is a mode here, with a scene for each corner, so that repair sees the shift paths
# against the shift budgets. The parasitics are read first because the port budgets count from the mean clock
# arrival that the constraints measure when they are read.
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
dict for {mode sdc} $modes {
    set_mode $mode
    foreach corner [dict keys $corners] {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
    }
}
set ::clock_tree_built 1
dict for {mode sdc} $modes {
    set_mode $mode
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# worst setup and hold slack of each scene
proc scene_slacks {} {
    set slacks [dict create]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        dict set slacks $name [list [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    return $slacks
}

proc report_slack {label} {
    dict for {scene slack} [scene_slacks] {
        lassign [split $scene _] mode corner
        puts [format "eco: %s %s %s setup %+.3f hold %+.3f" $label $mode $corner {*}$slack]
    }
}

report_slack before

# Spare cells and their nets stay as they are. Their flops share clock nets with others, so every cell on a
# spare net is also kept in place while the new cells are legalized.
set spares {}
set spare_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lappend spares [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set spare_nets [$net getName] $net
        }
    }
}
set anchored [dict create]
foreach net [dict values $spare_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set anchored [$inst getName] $inst
        }
    }
}

# stepping pairs, their nets and the cells on them, as routed
source $::env(FLOW_DIR)/stepping.tcl
foreach inst [stepping_hold] {
    dict set anchored [$inst getName] $inst
}
if {[llength $spares]} {
    set_dont_touch [get_cells $spares]
    set_dont_touch [get_nets [dict keys $spare_nets]]
}
puts "eco: [llength $spares] spare cells and [dict size $spare_nets] spare nets held, [dict size $anchored] cells on them kept in place"

# cells as routed, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair sees every scene of both modes at once. A hold buffer can cost setup in the other mode and a setup
# change can cost hold, so repair runs again while a scene is below a margin and the last round changed it.
set setup_margin 0.05
set hold_margin 0.03
remove_fillers
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 10
set slacks {}
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set last $slacks
    set slacks [scene_slacks]
    set below {}
    dict for {scene slack} $slacks {
        lassign $slack setup hold
        if {$setup < $setup_margin || $hold < $hold_margin} {
            lappend below $scene
        }
    }
    puts "eco: repair round $round, scenes below a margin: [expr {[llength $below] ? $below : "none"}]"
    if {![llength $below] || $slacks eq $last} {
        break
    }
}
report_slack repaired

foreach inst [dict values $anchored] {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst [dict values $anchored] {
    $inst setPlacementStatus PLACED
}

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
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $touched] {
    if {[dict exists $spare_nets $name]} {
        error "the repair changed a cell on the spare net $name"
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
stepping_release
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
save_stage 6_final
write_verilog $results/6_final.v

# Timing after the ECO: sign-off's parasitics for the nets as they were, and the own extraction for the nets
# routed again, scaled per corner as sign-off scales its own (capacitance 12% up at slow, 12% down at fast). The
# port budgets keep the reference pins chosen on the routed layout.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef -nets [get_nets [dict keys $touched]] $results/6_final_touched.spef
set source [open $results/6_final_touched.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set file $results/6_final_touched_$corner.spef
    set out [open $file w]
    puts -nonewline $out [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $out
    foreach mode [dict keys $modes] {
        read_spef -corner ${mode}_$corner $file
    }
}
unset text
report_slack after

set timing [open $results/6_final_timing.rpt w]
foreach {label command} {
    antennas {check_antennas}
    setup {report_checks -path_delay max -scenes [get_scenes] -group_path_count 3 -fields {fanout cap slew} -digits 3}
    hold {report_checks -path_delay min -scenes [get_scenes] -group_path_count 3 -fields {fanout cap slew} -digits 3}
} {
    with_output_to_variable text $command
    puts $timing "== $label\n$text"
}
close $timing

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

# Clock slew at the slow corner, on sign-off's parasitics. Where a revision holds its tree to a slew
# (CLOCK_SLEW_TARGET), a clock buffer whose input comes within 0.01 ns of it moves to the nearest branch net of
# the same level that has room, since a stub of 175 um to two far leaf buffers read 0.166 ns there and under
# 0.14 on the router's own extraction. The buffer keeps its place and its level, so the tree keeps its shape.
set clock_nets_moved [dict create]
if {[info exists ::env(CLOCK_SLEW_TARGET)] && $::env(CLOCK_SLEW_TARGET) ne ""} {
    set clock_aim [expr {$::env(CLOCK_SLEW_TARGET) - 0.01}]
    set net_level [dict create]
    set net_domain [dict create]
    set branch_loads [dict create]
    set level_nets [dict create]
    set nets [list [list [get_nets -of_objects [get_ports clk]] ""]]
    for {set depth 0} {[llength $nets]} {incr depth} {
        set next {}
        foreach item $nets {
            lassign $item net domain
            set name [get_full_name $net]
            if {[dict exists $net_level $name]} {
                continue
            }
            dict set net_level $name $depth
            dict set net_domain $name $domain
            dict lappend level_nets $depth $name
            set loads 0
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                incr loads
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![regexp {^sg13g2_(buf|inv|.*lgcp|mux2)_} $master]} {
                    continue
                }
                # a gate or mux starts a branch of its own, which no buffer of another branch may join
                set below [expr {[regexp {^sg13g2_(buf|inv)_} $master] ? $domain : "$domain/[get_full_name $cell]"}]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    foreach child [get_nets -quiet -of_objects $output] {
                        lappend next [list $child $below]
                    }
                }
            }
            dict set branch_loads $name $loads
        }
        set nets $next
    }
    proc clock_net_driver {name} {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }
    proc clock_distance {first second} {
        lassign [$first getAvgXY] found x1 y1
        lassign [$second getAvgXY] found x2 y2
        return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    # the pins over the aim are listed first, since a net that changes loses its parasitics
    set over {}
    dict for {name depth} $net_level {
        if {[string match clock_trunk_* $name] || [dict exists $spare_nets $name]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $clock_aim} {
                lappend over [list [get_full_name $pin] [get_property $pin slew_max] $name $depth]
            }
        }
    }
    set moved 0
    set left {}
    foreach item $over {
        lassign $item pin_name slew name depth
        set driver [clock_net_driver $name]
        set pin [get_pins $pin_name]
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] || $driver eq ""} {
            lappend left [get_full_name $pin]
            continue
        }
        set best ""
        set nearest [clock_distance $driver $iterm]
        foreach other [dict get $level_nets $depth] {
            set other_driver [clock_net_driver $other]
            if {$other eq $name || [string match clock_trunk_* $other] || [dict exists $spare_nets $other]
                || [dict get $net_domain $other] ne [dict get $net_domain $name]
                || [dict get $branch_loads $other] >= 8 || $other_driver eq ""
                || ![string match sg13g2_buf_* [[[$other_driver getInst] getMaster] getName]]} {
                continue
            }
            if {[clock_distance $other_driver $iterm] < $nearest} {
                set nearest [clock_distance $other_driver $iterm]
                set best $other
            }
        }
        if {$best eq ""} {
            lappend left [get_full_name $pin]
            continue
        }
        puts [format "eco: clock pin %s at %.3f ns moves from %s to %s, %.0f um from its driver" \
            $pin_name $slew $name $best [expr {$nearest / 1000.0}]]
        # the tree's slew repair holds its buffers and nets, and the hold is put back after the move
        set held [list [$iterm getInst] [$block findNet $name] [$block findNet $best]]
        set flags [lmap object $held {$object isDoNotTouch}]
        foreach object $held {
            $object setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect [$block findNet $best]
        foreach object $held flag $flags {
            $object setDoNotTouch $flag
        }
        dict incr branch_loads $best
        dict incr branch_loads $name -1
        dict set clock_nets_moved $name [$block findNet $name]
        dict set clock_nets_moved $best [$block findNet $best]
        incr moved
    }
    puts "eco: $moved clock buffer inputs over $clock_aim ns at the slow corner moved to a nearer branch,\
        [llength $left] left: $left"
}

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
dict for {name net} $clock_nets_moved {
    dict set touched $name $net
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

source $::env(FLOW_DIR)/corners.tcl
read_db $results/5_1_stitch.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}
proc units {value} {
    expr {round($value * $::dbu)}
}

# clock sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set flop_pins {}
set macro_pins {}
set other_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        # spare flops are plain flops, clocked like the rest
        lappend flop_pins $iterm
    } else {
        lappend other_pins $iterm
    }
}
set gates {}
foreach iterm $other_pins {
    set inst [$iterm getInst]
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        error "clock: [$inst getName] on clk is neither a register, a macro nor a clock gate"
    }
    lappend gates $inst
}
puts "clock: clk drives [llength $flop_pins] registers, [llength $macro_pins] macro clock pins, [llength $gates] clock gates"

# tap at the middle of all sinks, held in the middle band between the macro rows
set sum_x 0
set sum_y 0
set count 0
foreach iterm [concat $flop_pins $macro_pins] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
foreach gate $gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            if {$found} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
}
set tap_x [microns [expr {$sum_x / $count}]]
set tap_y [microns [expr {$sum_y / $count}]]
set die [$block getDieArea]
set south_top 0
set north_bottom [microns [$die yMax]]
# the working stores stand in the north row, every other macro in the south band
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
}
set tap_y [expr {min(max($tap_y, $south_top + 30), $north_bottom - 30)}]
puts [format "clock: tap at (%.1f, %.1f) um" $tap_x $tap_y]

# Trunk from the south-west pin: north along the west strip, then east to the tap, one strong buffer every 250 um.
# Its nets get double width and spacing on Metal4 and Metal5, and the tree builder only works below the tap.
set pin_box [$clock_port getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set start_y [expr {[microns [$core yMin]] + 15}]
set climb_x [expr {max($pin_x, [microns [$core xMin]] + 15)}]
set spacing 250.0
set path_length [expr {($tap_y - $start_y) + abs($tap_x - $climb_x)}]
set stages [expr {int(ceil($path_length / $spacing))}]
set trunk_cell [$db findMaster sg13g2_buf_16]
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

set driven $clock_net
set trunk_nets [list [$clock_net getName]]
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {min($stage * $path_length / $stages, $path_length)}]
    if {$along <= $tap_y - $start_y} {
        set x $climb_x
        set y [expr {$start_y + $along}]
    } else {
        set x [expr {$climb_x + ($tap_x > $climb_x ? 1 : -1) * ($along - ($tap_y - $start_y))}]
        set y $tap_y
    }
    set buffer [odb::dbInst_create $block $trunk_cell "clock_trunk_buffer_$stage"]
    $buffer setLocation [units $x] [units $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    set driven [odb::dbNet_create $block "clock_trunk_$stage"]
    $driven setSigType CLOCK
    [$buffer findITerm X] connect $driven
    lappend trunk_nets [$driven getName]
}
set tap_net $driven
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
route_nets_on Metal4-Metal5 [get_nets $trunk_nets]
global_connect
puts "clock: trunk of [expr {$stages + 1}] buffers over [format %.0f $path_length] um"

# The AXI clock gate sits at the tap, so that its branch shares the trunk.
set gated_nets {}
foreach gate $gates {
    $gate setLocation [units [expr {$tap_x + 10}]] [units $tap_y]
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Macro clock pins leave the clock before the tree is built, or the builder gives them a tree of their own.
foreach iterm $macro_pins {
    $iterm disconnect
}
foreach iterm [concat $flop_pins $other_pins] {
    $iterm disconnect
    $iterm connect $tap_net
}
detailed_placement

# Tree below the tap and behind the gate. IHP's fanout limit of 8 binds the leaves too, and a leaf spans at most
# 50 um, less than a macro's height, so that no leaf net has to go round a macro. The builder aims at 0.1 ns on
# the registers, since with 0.2 its upper levels came out at up to 0.27 ns at the slow corner.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $gated_nets [list [$tap_net getName]]] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 6 -sink_clustering_max_diameter 50 -max_skew 0.25 -max_slew 0.1 -apply_ndr none

proc registers_behind {net} {
    set found {}
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                    lappend found $iterm
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set level $next
    }
    return $found
}

# Each macro clock pin joins the nearest leaf net of the tap's own tree that has room, so that it is clocked with
# the registers. Leaves behind the AXI gate are left out, as they pass every other pulse only.
set leaves {}
foreach iterm [registers_behind $tap_net] {
    set net [$iterm getNet]
    dict set leaves [$net getName] [llength [$net getITerms]]
}
foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set nearest inf
    dict for {name size} $leaves {
        if {$size > 8} {
            continue
        }
        set net [$block findNet $name]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lassign [$pin getAvgXY] ok driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $net
                }
            }
        }
    }
    if {$best eq ""} {
        error "clock: no leaf net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    dict incr leaves [$best getName]
    puts [format "clock: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [microns $nearest]]
}

# Port budgets follow the tree: the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock slew. Each clock net whose slowest pin is over 0.11 ns at the slow corner gets its driver one size up. Where
# the driver is already the largest buffer, a far buffer of the tree moves halfway towards it, so that no branch
# gains a stage, and only registers and macros get a repeater. The aim keeps 0.04 ns under the constraints'
# clock-path limit of 0.15 ns, since nets that pass round a macro came out up to 0.02 ns slower once routed.
proc clock_nets {} {
    set nets {}
    set visited [dict create]
    set level [get_nets -of_objects [get_ports clk]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[dict exists $visited [get_full_name $net]]} {
                continue
            }
            dict set visited [get_full_name $net] 1
            lappend nets $net
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_(buf|inv|.*lgcp|mux2)_} [get_property $cell ref_name]]} {
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next {*}[get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
        set level $next
    }
    return $nets
}

set clock_slew_aim 0.11
set slew_cells {}
proc repair_clock_slew {aim {rebuild 1}} {
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    set moved 0
    set repeaters 0
    for {set round 0} {1} {incr round} {
        estimate_parasitics -placement
        set over {}
        foreach net [clock_nets] {
            if {[get_full_name $net] in $::trunk_nets} {
                continue
            }
            set driver ""
            set far {}
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] eq "output"} {
                    set driver $pin
                } elseif {[get_property $pin slew_max] > $aim} {
                    lappend far $pin
                }
            }
            if {$driver ne "" && [llength $far]} {
                lappend over [list $driver $far]
            }
        }
        if {![llength $over] || $round == 8} {
            break
        }
        set changed 0
        foreach item $over {
            lassign $item driver far
            set cell [get_cells -of_objects $driver]
            set size [lsearch $sizes [get_property $cell ref_name]]
            if {$size >= 0 && $size < [llength $sizes] - 1} {
                replace_cell $cell [lindex $sizes $size+1]
                lappend ::slew_cells [get_full_name $cell]
                incr resized
                incr changed
                continue
            }
            if {!$rebuild} {
                continue
            }
            incr changed
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
            if {$size < 0} {
                # a clock gate is too weak for a long wire or a large buffer, so a repeater goes next to it
                lappend ::slew_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far \
                    -location [list [microns $x] [microns $y]] -buffer_name clock_repeater -net_name clock_repeater]]
                incr repeaters
                continue
            }
            set fixed {}
            foreach pin $far {
                set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[lsearch $sizes [[$load getMaster] getName]] < 0} {
                    lappend fixed $pin
                    continue
                }
                lassign [$load getLocation] load_x load_y
                $load setLocation [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
                lappend ::slew_cells [$load getName]
                incr moved
            }
            if {[llength $fixed]} {
                set sum_x 0
                set sum_y 0
                foreach pin $fixed {
                    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
                    set sum_x [expr {$sum_x + $load_x}]
                    set sum_y [expr {$sum_y + $load_y}]
                }
                set x [microns [expr {($x + $sum_x / [llength $fixed]) / 2}]]
                set y [microns [expr {($y + $sum_y / [llength $fixed]) / 2}]]
                lappend ::slew_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $fixed \
                    -location [list $x $y] -buffer_name clock_repeater -net_name clock_repeater]]
                incr repeaters
            }
        }
        if {!$changed} {
            break
        }
        # a buffer moved onto a macro is put back beside it at once, so that the next round sees where it lands
        detailed_placement
    }
    puts "clock: $resized drivers one size up, $moved buffers moved and $repeaters repeaters for a clock slew of\
        $aim ns, [llength $over] nets still over"
    foreach item $over {
        puts "clock: [get_full_name [lindex $item 0]] drives [llength [lindex $item 1]] pins over $aim ns"
    }
}
repair_clock_slew $clock_slew_aim

# The builder takes a clock gate for a plain leaf, so the registers behind it would come late by the gate and its whole tree.
# Each gate moves up its path towards the tap to the net where its registers best meet the mean of the others, at the slow corner.
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 5 $pin}
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            if {$worst eq "" || $late > $worst} {
                set worst $late
            }
        }
    }
    return $worst
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set time [late_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}
set main_mean [mean_arrival [registers_behind $tap_net]]
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set here [late_arrival [get_pins "[$gate getName]/CLK"]]
    set branch [expr {[mean_arrival [registers_behind [[$gate findITerm GCLK] getNet]]] - $here}]
    set best [$clock_pin getNet]
    set best_error [expr {abs($here + $branch - $main_mean)}]
    set net $best
    while {$net ne $tap_net} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set upstream [driver_of $net]
        set time [late_arrival [get_pins "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"]]
        if {abs($time + $branch - $main_mean) < $best_error} {
            set best $net
            set best_error [expr {abs($time + $branch - $main_mean)}]
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "clock: %s on %s, its branch %.3f ns, registers %.3f ns off the mean %.3f ns at the slow corner" \
        [$gate getName] [$best getName] $branch $best_error $main_mean]
}
repair_clock_slew $clock_slew_aim
estimate_parasitics -placement
even_clock_tree -max_skew 0.25

# Macro inputs need up to 1.4 ns of hold. Where a net runs to several macros and feeds logic as well (the memory
# test buses), the macro pins get a buffer of their own, so that hold repair delays their branch alone and leaves
# the logic's setup as it is. Nets of one macro stay as they are, since their buffers would crowd its channel.
set shared {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net getName] in $gated_nets} {
            continue
        }
        dict lappend shared [$net getName] $iterm
    }
}
set split 0
dict for {name pins} $shared {
    set net [$block findNet $name]
    if {[llength [lsort -unique [lmap iterm $pins {$iterm getInst}]]] < 2} {
        continue
    }
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            incr others
        }
    }
    if {!$others} {
        continue
    }
    set loads [lmap iterm $pins {
        get_pins "[[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"
    }]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name macro_input -net_name macro_input
    incr split
}
puts "clock: $split nets into several macros also feed logic, and their macro pins got a buffer of their own"

# Scan enable and test mode are left free here, so that the shift paths (neighbours in a chain, the reset bypass)
# get their repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin 0.05
# Hold into the macros keeps 0.1 ns more in hand than the 0.03 ns elsewhere, since their inputs need up to 1.4 ns
# of hold. So do the registers at the input ports, whose budgets count from each mode's own mean arrival.
set guarded_clocks [guarded_clock_pins]
set_clock_uncertainty -hold 0.15 [get_pins $guarded_clocks]
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold [get_pins $guarded_clocks]
detailed_placement
# Drivers that balancing and legalizing left over the aim are sized up, but the tree is not rebuilt this late.
# Every cell that the slew repair sized, moved or added is kept as it is, because the routed tree's retune sizes
# by skew and timing alone and took such drivers down again (clkbuf_9_143__f to sg13g2_buf_8 at 0.140 ns).
repair_clock_slew $clock_slew_aim 0
detailed_placement

# Supply current of the tree. A clock buffer draws its load's current on every edge, and a rail takes it to the
# nearest via stacks of its net, whose five Via1 cuts hold 72 uA when the limit is read per um2 of cut area. The
# slew repair gathers large buffers (up to eight sg13g2_buf_16 on one rail pair in a bank channel), and in the
# column gap and the side strips a rail meets one strap of a net. Each stack is given at most 35 uA of clock
# buffers, counted by the buffer's size and shared by its distance to the stacks on either side. A large buffer, or
# one over that, gets the missing stacks where a strap of its net crosses its rail without one, and otherwise moves
# to the nearest place within about 60 um and six rows where its rails have room.
set clock_current {sg13g2_buf_16 45 sg13g2_buf_8 25 sg13g2_buf_4 12 sg13g2_buf_2 6 sg13g2_buf_1 3}
set stack_budget 35.0
if {[info exists ::env(CTS_STACK_BUDGET)] && $::env(CTS_STACK_BUDGET) ne ""} {
    set stack_budget $::env(CTS_STACK_BUDGET)
}
set topmetal [[$block getTech] findLayer TopMetal1]
set stacks [dict create]
set stack_boxes [dict create]
set straps [dict create]
set rail_spans [dict create]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                if {[string match via1_2_* [[$box getBlockVia] getName]]} {
                    dict lappend stacks "$supply $center_y" $center_x
                }
                dict lappend stack_boxes "$supply $center_x $center_y" $box
            } elseif {[$box getTechLayer] eq $topmetal} {
                dict lappend straps $supply [list $center_x [$box yMin] [$box yMax] $swire]
            } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
                dict lappend rail_spans "$supply $center_y" [list [$box xMin] [$box xMax]]
            } else {
                dict lappend stack_boxes "$supply $center_x $center_y" $box
            }
        }
    }
}
dict for {rail xs} $stacks {
    dict set stacks $rail [lsort -integer -unique $xs]
}
proc stack_shares {supply rail x} {
    if {![dict exists $::stacks "$supply $rail"]} {
        return {}
    }
    set left ""
    set right ""
    foreach stack [dict get $::stacks "$supply $rail"] {
        if {$stack <= $x} {
            set left $stack
        } elseif {$right eq ""} {
            set right $stack
        }
    }
    if {$left eq ""} {
        return [list $right 1.0]
    }
    if {$right eq ""} {
        return [list $left 1.0]
    }
    set share [expr {double($right - $x) / ($right - $left)}]
    return [list $left $share $right [expr {1.0 - $share}]]
}
proc cell_rails {master y orient} {
    set top [expr {$y + [$master getHeight]}]
    if {$orient in {R0 MY}} {
        return [list VDD $top VSS $y]
    }
    return [list VDD $y VSS $top]
}
proc rail_loads {master x y orient} {
    set center [expr {$x + [$master getWidth] / 2}]
    set loads {}
    foreach {supply rail} [cell_rails $master $y $orient] {
        foreach {stack share} [stack_shares $supply $rail $center] {
            lappend loads "$supply $rail $stack" $share
        }
    }
    return $loads
}
proc fits {loads current} {
    foreach {key share} $loads {
        set used [expr {[dict exists $::stack_load $key] ? [dict get $::stack_load $key] : 0.0}]
        if {$used + $share * $current > $::stack_budget} {
            return 0
        }
    }
    return 1
}

# a copy of the strap's nearest stack, moved along the strap to the rail
proc add_stacks {master x y orient} {
    set added 0
    foreach {supply rail} [cell_rails $master $y $orient] {
        if {![dict exists $::rail_spans "$supply $rail"]} {
            continue
        }
        set span ""
        foreach candidate [dict get $::rail_spans "$supply $rail"] {
            if {[lindex $candidate 0] <= $x && $x <= [lindex $candidate 1]} {
                set span $candidate
            }
        }
        if {$span eq ""} {
            continue
        }
        set have [expr {[dict exists $::stacks "$supply $rail"] ? [dict get $::stacks "$supply $rail"] : {}}]
        foreach strap [dict get $::straps $supply] {
            lassign $strap strap_x bottom top swire
            if {$strap_x < [lindex $span 0] || $strap_x > [lindex $span 1] || $rail < $bottom || $rail > $top
                || abs($strap_x - $x) > [units 60] || $strap_x in $have} {
                continue
            }
            set reference ""
            dict for {key boxes} $::stack_boxes {
                lassign $key key_supply key_x key_y
                if {$key_supply eq $supply && $key_x == $strap_x
                    && ($reference eq "" || abs($key_y - $rail) < abs([lindex $reference 0] - $rail))} {
                    set reference [list $key_y $boxes]
                }
            }
            if {$reference eq ""} {
                continue
            }
            lassign $reference reference_y boxes
            set shift [expr {$rail - $reference_y}]
            foreach box $boxes {
                if {[$box isVia]} {
                    lassign [$box getViaXY] via_x via_y
                    odb::dbSBox_create $swire [$box getBlockVia] $via_x [expr {$via_y + $shift}] [$box getWireShapeType]
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
                        [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]
                }
            }
            dict set ::stacks "$supply $rail" [lsort -integer [concat $have $strap_x]]
            set have [dict get $::stacks "$supply $rail"]
            incr added
        }
    }
    return $added
}

set row_at [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set box [$row getBBox]
    dict lappend row_at $row_y [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffers {}
foreach net [clock_nets] {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [[$inst getMaster] getName]
        if {[dict exists $clock_current $name]} {
            lappend buffers [list [dict get $clock_current $name] $inst]
        }
    }
}
set stack_load [dict create]
set spread 0
set added_stacks 0
foreach item [lsort -real -decreasing -index 0 $buffers] {
    lassign $item current inst
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set place [list $x $y [$inst getOrient]]
    if {$current >= 25 || ![fits [rail_loads $master {*}$place] $current]} {
        incr added_stacks [add_stacks $master {*}$place]
    }
    if {![fits [rail_loads $master {*}$place] $current]} {
        set candidates {}
        foreach rows {0 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set row_y [expr {$y + $rows * $row_height}]
            if {![dict exists $row_at $row_y]} {
                continue
            }
            for {set step -24} {$step <= 24} {incr step} {
                set new_x [expr {$x + $step * 5 * $site_width}]
                foreach span [dict get $row_at $row_y] {
                    lassign $span row_start row_end orient
                    if {$new_x >= $row_start && $new_x + [$master getWidth] <= $row_end} {
                        lappend candidates [list [expr {abs($new_x - $x) + abs($row_y - $y)}] $new_x $row_y $orient]
                    }
                }
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance new_x new_y orient
            if {[fits [rail_loads $master $new_x $new_y $orient] $current]} {
                set place [list $new_x $new_y $orient]
                $inst setOrient $orient
                $inst setLocation $new_x $new_y
                incr spread
                break
            }
        }
    }
    foreach {key share} [rail_loads $master {*}$place] {
        set used [expr {[dict exists $stack_load $key] ? [dict get $stack_load $key] : 0.0}]
        dict set stack_load $key [expr {$used + $share * $current}]
    }
}
detailed_placement
set heaviest 0.0
set over 0
dict for {key load} $stack_load {
    set heaviest [expr {max($heaviest, $load)}]
    if {$load > $stack_budget} {
        incr over
        lassign $key supply rail stack
        puts [format "clock: %s stack at %.2f %.2f um carries %.0f uA of clock buffers" $supply [microns $stack] [microns $rail] $load]
    }
}
puts [format "clock: %d of %d clock buffers moved and %d via stacks added, %d stacks over %.0f uA, heaviest %.0f uA" \
    $spread [llength $buffers] $added_stacks $over $stack_budget $heaviest]

# The moves lengthen some clock nets again, so their drivers are sized up where the slew needs it. Sizing costs no
# current, which follows the load, and the aim is 0.02 ns lower, since a small driver's net read 0.156 ns at the slow
# corner once routed where its estimate was under 0.11 ns.
repair_clock_slew [expr {$clock_slew_aim - 0.02}] 0
detailed_placement

if {[llength $slew_cells]} {
    set_dont_touch [get_cells [lsort -unique $slew_cells]]
}

# Gap stacks of a revision whose hold buffers crowd the rails of a band in the column gap (CTS_GAP_STACKS, lowest
# and highest rail in um, and the strap's x): the strap there gets a stack on each rail of the band. They go in
# after the tree, so that placement and tree are those of a grid without them.
if {[info exists ::env(CTS_GAP_STACKS)] && $::env(CTS_GAP_STACKS) ne ""} {
    lassign $::env(CTS_GAP_STACKS) band_low band_high band_strap
    set band_strap [units $band_strap]
    set gap_added 0
    foreach {key boxes} [dict get $stack_boxes] {
        lassign $key supply strap_x reference_y
        if {$supply ne "VDD" || $strap_x != $band_strap} {
            continue
        }
        if {![info exists gap_reference]
            || abs($reference_y - [units $band_low]) < abs([lindex $gap_reference 0] - [units $band_low])} {
            set gap_reference [list $reference_y $boxes]
        }
    }
    if {![info exists gap_reference]} {
        error "no VDD stack on the strap at x [microns $band_strap] um to copy"
    }
    lassign $gap_reference reference_y boxes
    set swire [[lindex $boxes 0] getSWire]
    dict for {rail spans} $rail_spans {
        lassign $rail supply rail_y
        if {$supply ne "VDD" || $rail_y < [units $band_low] || $rail_y > [units $band_high]} {
            continue
        }
        if {[dict exists $stacks $rail] && $band_strap in [dict get $stacks $rail]} {
            continue
        }
        set crossed 0
        foreach span $spans {
            if {[lindex $span 0] <= $band_strap && $band_strap <= [lindex $span 1]} {
                set crossed 1
            }
        }
        if {!$crossed} {
            continue
        }
        set shift [expr {$rail_y - $reference_y}]
        foreach box $boxes {
            if {[$box isVia]} {
                lassign [$box getViaXY] via_x via_y
                odb::dbSBox_create $swire [$box getBlockVia] $via_x [expr {$via_y + $shift}] [$box getWireShapeType]
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
                    [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]
            }
        }
        incr gap_added
    }
    puts [format "clock: %d VDD stacks added on the strap at x %.2f um between rails %.2f and %.2f um" \
        $gap_added [microns $band_strap] $band_low $band_high]
    if {!$gap_added} {
        error "CTS_GAP_STACKS added no stack"
    }
}
check_placement
check_supplies

# timing after the tree, each corner
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set timing [open $results/5_2_cts_timing.rpt w]
foreach {label command} {
    setup_slow {report_checks -path_delay max -scenes slow -format slack_only}
    hold_slow {report_checks -path_delay min -scenes slow -format slack_only}
    setup_fast {report_checks -path_delay max -scenes fast -format slack_only}
    hold_fast {report_checks -path_delay min -scenes fast -format slack_only}
    tns {report_tns}
    skew {report_clock_skew}
    latency {report_clock_latency}
    area {report_design_area}
    worst {report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout cap slew} -digits 3}
    hold {report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3}
} {
    with_output_to_variable text $command
    puts $timing "== $label\n$text"
}
close $timing

save_stage 5_2_cts

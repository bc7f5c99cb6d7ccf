source $::env(FLOW_DIR)/common.tcl
read_db $results/5_place.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock branch of a flop: the cell that drives its clock pin, behind buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return unknown
}

# Read registers go next to their macro pins. Read data leaves a macro 5.5 ns into the period, yet the placer
# puts some of these registers on the far side of the macro, and their wires then go round it.
set pulled 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        # just outside the pin edge, on the side that faces the pin
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set below 1
        } else {
            set below 0
        }
        # the register and the buffers that repairs put between it and the pin
        set level [list $net]
        set cells {}
        for {set depth 0} {$depth < 4 && [llength $level]} {incr depth} {
            set next {}
            foreach net $level {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    set master [[$inst getMaster] getName]
                    if {![$load isInputSignal]} {
                        continue
                    }
                    if {[string match sg13g2_*df* $master]} {
                        lappend cells $inst
                        incr pulled
                    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                        lappend cells $inst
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
        foreach inst $cells {
            set height [[$inst getMaster] getHeight]
            set y [expr {$below ? [$box yMin] - round(5 * $dbu) - $height : [$box yMax] + round(5 * $dbu)}]
            $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
        }
    }
}
detailed_placement
puts "scan: $pulled read registers moved next to their macro pins"

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set total [llength $flops]
if {$total < $chains} {
    error "scan: only $total scan flops"
}

# A chain must not end on a reset synchronizer, whose first stage would then drive a port, nor on the gated branch.
foreach flop $flops {
    set inst [lindex $flop 0]
    set source [clock_source $inst]
    dict incr branches $source
    set name [string map {\\ ""} [$inst getName]]
    set may_end($inst) [expr {![regexp {(async|sync)_stage\[\d+\]} $name]}]
    set branch($inst) $source
}
set core_source [lindex [lsort -stride 2 -index 1 -integer -decreasing $branches] 0]
foreach flop $flops {
    set inst [lindex $flop 0]
    if {$branch($inst) ne $core_source} {
        set may_end($inst) 0
    }
}
puts "scan: $total flops on clock branches $branches"

# In the compact outline the spare flops lead the chains, in eight groups by x, each run from north to south. At
# the head their scan nets join no functional net, so the ECO, which holds every net of a spare, holds only chain
# wiring, and a spare keeps its place in the chain in both revisions.
set leaders {}
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
    set spares {}
    set others {}
    foreach flop $flops {
        if {[string match spare_* [[lindex $flop 0] getName]]} {
            lappend spares $flop
        } else {
            lappend others $flop
        }
    }
    if {![llength $spares]} {
        error "scan: the compact outline has no spare scan flops"
    }
    set flops $others
    set spares [lsort -integer -index 1 $spares]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set count [expr {[llength $spares] / $chains + ($chain < [llength $spares] % $chains ? 1 : 0)}]
        set group [lrange $spares $start [expr {$start + $count - 1}]]
        incr start $count
        lappend leaders [lmap flop [lsort -integer -decreasing -index 2 $group] {lindex $flop 0}]
    }
}

# chains by location: eight upright strips of equal count, each run north on its west half and back south on its east half
set by_x [lsort -integer -index 1 $flops]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set order {}
set row [expr {round(3.78 * 8 * $dbu)}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0) - [llength [lindex $leaders $chain]]}]
    set strip [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set north {}
    set south {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {north south} {
        # serpentine within bands of eight rows
        set bands {}
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 2] / $row}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "south"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set band [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} {
                set band [lreverse $band]
            }
            set flip [expr {!$flip}]
            foreach flop $band {
                lappend $direction [lindex $flop 0]
            }
        }
    }
    set list [concat $north $south]

    # the flop that may end the chain and is nearest its tail moves to the end
    for {set index [expr {[llength $list] - 1}]} {$index >= 0} {incr index -1} {
        if {$may_end([lindex $list $index])} {
            break
        }
    }
    if {$index < 0} {
        error "scan: chain $chain has no flop that may end it"
    }
    set last [lindex $list $index]
    set list [concat [lindex $leaders $chain] [lreplace $list $index $index] [list $last]]
    lappend order $list
}

# remove the tie cells and buffers that held a scan output low
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                drop_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# stitch
set port_buffer [$db findMaster sg13g2_buf_4]
set json [open $results/scan_chains.json w]
puts $json "\{\n  \"chains\": \["
for {set chain 0} {$chain < $chains} {incr chain} {
    set list [lindex $order $chain]
    set in_net [$block findNet "scan_in\[$chain\]"]
    set out_net [$block findNet "scan_out\[$chain\]"]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
        error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
    }
    set port [lindex [$in_net getBTerms] 0]
    set box [$port getBBox]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + round(10 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    foreach inst $list {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [output_net $inst]
    }

    drop_driver $out_net
    set port [lindex [$out_net getBTerms] 0]
    set box [$port getBBox]
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + round(10 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    set names [lmap inst $list {string map {\\ ""} [$inst getName]}]
    set quoted [lmap name $names {format "\"%s\"" $name}]
    set spare_count [llength [lindex $leaders $chain]]
    puts $json "    \{\"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"length\": [llength $list],[expr {[llength $leaders] ? " \"spares\": $spare_count," : ""}]"
    puts $json "     \"flops\": \[[join $quoted {, }]\]\}[expr {$chain < $chains - 1 ? {,} : {}}]"
    puts "scan: chain $chain has [llength $list] flops[expr {[llength $leaders] ? ", $spare_count spares first" : ""}], ends on [lindex $names end]"
}
puts $json "  \]\n\}"
close $json

# A buffer at every port that switches. Inputs under case analysis are left out by buffer_ports, so they get one each.
proc open_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            continue
        }
        set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
        if {[llength $iterms] == 1 && [regexp {^sg13g2_buf_} [lindex $masters 0]]} {
            continue
        }
        if {[regexp {^sg13g2_tie} [lindex $masters 0]] && [llength $iterms] == 1} {
            continue
        }
        lappend found $bterm
    }
    return $found
}
set open [open_ports]
if {[llength $open] > 10} {
    buffer_ports -buffer_cell sg13g2_buf_4
    set open [open_ports]
}
foreach bterm $open {
    set name [$bterm getName]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name port_buffer -net_name port_net
}
set open [open_ports]
if {[llength $open]} {
    error "scan: [llength $open] ports have no buffer, such as [[lindex $open 0] getName]"
}
global_connect

# Scan enable tree. The placement's repairs leave scan_en behind chains of buffers some 30 deep, so the buffers
# are taken out and a tree of at most eight loads a buffer is built by splitting the loads by place.
set scan_net [$block findNet scan_en]
set old_buffers {}
set loads {}
set inverted_loads {}
set level [list $scan_net 0]
while {[llength $level]} {
    set next {}
    foreach {net parity} $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
                lappend old_buffers $inst
                set output [lindex [lmap other [$inst getITerms] {
                    expr {[$other isOutputSignal] ? [$other getNet] : [continue]}
                }] 0]
                lappend next $output [expr {[string match *inv* $kind] ? !$parity : $parity}]
            } elseif {$parity} {
                lappend inverted_loads $iterm
            } else {
                lappend loads $iterm
            }
        }
    }
    set level $next
}
foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
}
foreach inst $old_buffers {
    set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? [$other getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [center [$iterm getInst]] x y
    }
    list $x $y
}
proc split_by_place {items count} {
    if {$count == 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]
}
set tree_buffers 0
proc build_tree {items} {
    global block
    set sum_x 0
    set sum_y 0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $items]}]
    set y [expr {$sum_y / [llength $items]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_enable_buffer_$::tree_buffers"]
    set net [odb::dbNet_create $block "scan_enable_$::tree_buffers"]
    incr ::tree_buffers
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    if {[llength $items] <= 8} {
        foreach item $items {
            [lindex $item 0] connect $net
        }
    } else {
        # as few children as hold the loads, eight to a leaf
        set capacity 8
        while {8 * $capacity < [llength $items]} {
            set capacity [expr {8 * $capacity}]
        }
        set count [expr {([llength $items] + $capacity - 1) / $capacity}]
        foreach group [split_by_place $items $count] {
            [build_tree $group] connect $net
        }
    }
    return [$buffer findITerm A]
}
set port_box [[lindex [$scan_net getBTerms] 0] getBBox]
# The spare flops of the compact outline get a tree of their own, so that the nets that the ECO holds for them
# carry no other flop.
set spare_loads {}
if {[llength $leaders]} {
    set spare_loads [lmap iterm $loads {expr {[string match spare_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    set loads [lmap iterm $loads {expr {[string match spare_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
}
set items [lmap iterm $loads {concat [list $iterm] [pin_place $iterm]}]
set root [build_tree $items]
$root connect $scan_net
[$root getInst] setLocation [$port_box xMin] [expr {[$port_box yMin] + round(10 * $dbu)}]
if {[llength $spare_loads]} {
    set items [lmap iterm $spare_loads {concat [list $iterm] [pin_place $iterm]}]
    set root [build_tree $items]
    $root connect $scan_net
    [$root getInst] setLocation [$port_box xMin] [expr {[$port_box yMin] + round(30 * $dbu)}]
    set loads [concat $loads $spare_loads]
}

# loads that took scan_en inverted get a tree behind one inverter at the pin
if {[llength $inverted_loads]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] scan_enable_inverter]
    $inverter setLocation [$port_box xMin] [expr {[$port_box yMin] + round(20 * $dbu)}]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $scan_net
    set inverted_net [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm Y] connect $inverted_net
    set items [lmap iterm $inverted_loads {concat [list $iterm] [pin_place $iterm]}]
    [build_tree $items] connect $inverted_net
}
puts "scan: scan_en tree rebuilt with $tree_buffers buffers for [llength $loads] loads and [llength $inverted_loads] inverted ones, [llength $old_buffers] buffers and inverters removed"
global_connect

# buffers on the new long nets, and legal places
estimate_parasitics -placement
repair_design -cap_margin 15 -slew_margin 10
detailed_placement
check_placement
check_supplies

# scan enable tree: depth and widest fanout
set net [$block findNet scan_en]
set level [list $net]
set depth 0
set widest 0
set reached 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr reached
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr depth
}
puts "scan: scan_en reaches $reached scan enables in $depth levels, widest fanout $widest"
if {$reached < $total} {
    error "scan: scan_en reaches only $reached of $total flops through buffers"
}

save_stage 5_1_stitch
write_verilog $results/5_1_stitch.v

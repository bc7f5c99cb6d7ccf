set stepping_block [ord::get_db_block]
set stepping_dbu [$stepping_block getDbUnitsPerMicron]

# pairs of the stepping field: bit, tie-high cell, tie-low cell
proc stepping_pairs {} {
    set pairs {}
    foreach inst [$::stepping_block getInsts] {
        if {[regexp {(^|\.)stepping\.bit_(\d+)_(high|low)$} [$inst getName] -> - bit side]} {
            dict set pairs $bit $side $inst
        }
    }
    foreach bit [lsort -integer [dict keys $pairs]] {
        foreach side {high low} master {sg13g2_tiehi sg13g2_tielo} {
            if {![dict exists $pairs $bit $side]} {
                error "stepping: bit $bit has no $side cell"
            }
            set found [[[dict get $pairs $bit $side] getMaster] getName]
            if {$found ne $master} {
                error "stepping: bit_${bit}_$side is a $found, not a $master"
            }
        }
    }
    return $pairs
}

proc stepping_output {inst} {
    set name [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    return [$inst findITerm $name]
}

# the net of a bit and the cell that drives it
proc stepping_net {bit pair} {
    set joined {}
    foreach side {high low} {
        set net [[stepping_output [dict get $pair $side]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend joined $side $net
        }
    }
    if {[llength $joined] != 2} {
        error "stepping: bit $bit is joined to [expr {[llength $joined] / 2}] cells of its pair"
    }
    return $joined
}

# Pairs are placed before global placement and fixed. The read data ports of the AXI4-Lite interface set the
# place: 40 um inside the north edge below the mean of s_axi_rdata[7:0], near the read mux. Two pairs a row in
# four rows, the tie-low cell mirrored so that both outputs face the pair's middle.
proc stepping_place {} {
    set pairs [stepping_pairs]
    if {![dict size $pairs]} {
        return
    }
    if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3 4 5 6 7}} {
        error "stepping: the field has bits [lsort -integer [dict keys $pairs]], not 0 to 7"
    }
    set block $::stepping_block
    set dbu $::stepping_dbu

    # target
    set xs {}
    set edge ""
    foreach bterm [$block getBTerms] {
        if {[regexp {^s_axi_rdata\[([0-7])\]$} [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            set edge [expr {$edge eq "" ? [$box yMin] : min($edge, [$box yMin])}]
        }
    }
    if {[llength $xs] != 8} {
        error "stepping: [llength $xs] of the ports s_axi_rdata\[7:0\] found"
    }
    set core [$block getCoreArea]
    set target_x [expr {round([::tcl::mathop::+ {*}$xs] / 8.0)}]
    set target_y [expr {min($edge, [$core yMax]) - 40 * $dbu}]

    # block of four rows, two pairs and a gap of two sites in each
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set pair_width [expr {2 * [[[dict get $pairs 0 high] getMaster] getWidth]}]
    set gap [expr {2 * $site}]
    set width [expr {2 * $pair_width + $gap}]
    set levels [dict create]
    foreach row [$block getRows] {
        dict lappend levels [[$row getBBox] yMin] $row
    }
    set heights [lsort -integer [dict keys $levels]]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set order [lsort -integer -index 1 [lmap y [lrange $heights 0 end-3] {list $y [expr {abs($y - $target_y)}]}]]

    set found {}
    foreach candidate $order {
        set first [lsearch -exact $heights [lindex $candidate 0]]
        set rows [lrange $heights $first [expr {$first + 3}]]
        set rows [lmap y $rows {dict get $levels $y}]
        set origin [[lindex [lindex $rows 0] 0] getBBox]
        set start [expr {[$origin xMin] + round(($target_x - $width / 2.0 - [$origin xMin]) / $site) * $site}]
        for {set step 0} {$step < 200 && ![llength $found]} {incr step} {
            set x0 [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            set x1 [expr {$x0 + $width}]
            set places {}
            foreach level $rows {
                set fits ""
                foreach row $level {
                    set box [$row getBBox]
                    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && ($x0 - [$box xMin]) % $site == 0} {
                        set fits $row
                    }
                }
                if {$fits eq ""} {
                    break
                }
                set box [$fits getBBox]
                set clear 1
                foreach area $taken {
                    lassign $area ax0 ay0 ax1 ay1
                    if {$ax0 < $x1 && $x0 < $ax1 && $ay0 < [$box yMax] && [$box yMin] < $ay1} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    break
                }
                lappend places $fits
            }
            if {[llength $places] == 4} {
                set found [list $x0 $places]
            }
        }
        if {[llength $found]} {
            break
        }
    }
    if {![llength $found]} {
        error "stepping: no room for the pairs near ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}]) um"
    }

    # pairs, low bits first
    lassign $found x0 places
    set mirror {R0 MY MX R180}
    foreach bit [lsort -integer [dict keys $pairs]] {
        set row [lindex $places [expr {$bit / 2}]]
        set x [expr {$x0 + ($bit % 2) * ($pair_width + $gap)}]
        set y [[$row getBBox] yMin]
        set orient [$row getOrient]
        set high [dict get $pairs $bit high]
        set low [dict get $pairs $bit low]
        $high setOrient $orient
        $high setLocation $x $y
        $low setOrient [dict get $mirror $orient]
        $low setLocation [expr {$x + $pair_width / 2}] $y
        foreach inst [list $high $low] {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
        lassign [stepping_net $bit [dict get $pairs $bit]] side net
        $net setDoNotTouch 1
        puts [format "stepping: bit %d on %s, pair at (%.2f, %.2f) um %s" $bit $side \
                  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
    }
}

# Jumper geometry of a pair in database units: the Via1 on each output pin, on a Metal2 track and inside the pin,
# and the landing on the Metal2 track at the border of the two cells, halfway between the two vias.
proc stepping_geometry {pair} {
    set high [dict get $pair high]
    set pitch_x [expr {round(0.48 * $::stepping_dbu)}]
    set pitch_y [expr {round(0.42 * $::stepping_dbu)}]
    set places {}
    foreach side {high low} {
        set box [[stepping_output [dict get $pair $side]] getBBox]
        set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $pitch_x) * $pitch_x}]
        set y [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $pitch_y) * $pitch_y}]
        dict set places $side [list $x $y]
    }
    set border [[$high getBBox] xMax]
    set middle [expr {round(([lindex [dict get $places high] 1] + [lindex [dict get $places low] 1]) / 2.0 / $pitch_y) * $pitch_y}]
    dict set places landing [list $border $middle]
    return $places
}

# jumper of one side: Via1 on the pin, Metal2 across to the border and along it to the landing
proc stepping_draw {net places side} {
    set tech [ord::get_db_tech]
    lassign [dict get $places $side] x y
    lassign [dict get $places landing] landing_x landing_y
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
    } else {
        $encoder append $wire
    }
    $encoder newPath [$tech findLayer Metal1] FIXED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia Via1_YY]
    $encoder addPoint $landing_x $y
    $encoder addPoint $landing_x $landing_y
    $encoder end
}

# Metal2 shapes of one side's jumper: the Via1 pad, the run across to the border and the run along it
proc stepping_arm {places side} {
    lassign [dict get $places $side] x y
    lassign [dict get $places landing] landing_x landing_y
    set half [expr {round(0.1 * $::stepping_dbu)}]
    set pad [expr {round(0.145 * $::stepping_dbu)}]
    list [list [expr {$x - $half}] [expr {$y - $pad}] [expr {$x + $half}] [expr {$y + $pad}]] \
        [list [expr {min($x, $landing_x) - $half}] [expr {$y - $half}] [expr {max($x, $landing_x) + $half}] [expr {$y + $half}]] \
        [list [expr {$landing_x - $half}] [expr {min($y, $landing_y) - $half}] [expr {$landing_x + $half}] [expr {max($y, $landing_y) + $half}]]
}

proc stepping_grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# boxes less a box, as boxes
proc stepping_subtract {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set left {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend left $box
            continue
        }
        if {$cy0 > $y0} {lappend left [list $x0 $y0 $x1 $cy0]}
        if {$cy1 < $y1} {lappend left [list $x0 $cy1 $x1 $y1]}
        set my0 [expr {max($y0, $cy0)}]
        set my1 [expr {min($y1, $cy1)}]
        if {$cx0 > $x0} {lappend left [list $x0 $my0 $cx0 $my1]}
        if {$cx1 < $x1} {lappend left [list $cx1 $my0 $x1 $my1]}
    }
    return $left
}

# Obstructions that hold a pair during routing, as layer and box. Metal2 is taken round both arms, except the
# jumper and the landing with their spacing, so no other wire comes near and the net cannot reach the jumper on
# Metal2. Via2 is taken over the jumper but for the landing, so the net comes down there alone.
proc stepping_keepout {places side} {
    set dbu $::stepping_dbu
    set spacing [expr {round(0.21 * $dbu)}]
    lassign [dict get $places landing] x y
    set pad [expr {round(0.145 * $dbu)}]
    set jumper [concat [stepping_arm $places $side] [list [list [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]]]
    set other [expr {$side eq "high" ? "low" : "high"}]
    set all [concat $jumper [stepping_arm $places $other]]
    set x0 [tcl::mathfunc::min {*}[lmap box $all {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $all {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $all {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $all {lindex $box 3}]]
    set metal [list [stepping_grow [list $x0 $y0 $x1 $y1] [expr {round(0.5 * $dbu)}]]]
    foreach box $jumper {
        set metal [stepping_subtract $metal [stepping_grow $box $spacing]]
    }
    set clear [expr {round(0.52 * $dbu)}]
    set cuts [stepping_subtract [lrange $jumper 0 2] [list [expr {$x - $clear}] [expr {$y - $clear}] [expr {$x + $clear}] [expr {$y + $clear}]]]
    concat [lmap box $metal {list Metal2 $box}] [lmap box $cuts {list Via2 $box}]
}

proc stepping_obstruct {places side} {
    set tech [ord::get_db_tech]
    foreach item [stepping_keepout $places $side] {
        lassign $item layer box
        lappend ::stepping_obstructions [odb::dbObstruction_create $::stepping_block [$tech findLayer $layer] {*}$box]
    }
}

# Jumpers are drawn before the global route, as fixed wiring that the router keeps and that the repairs after
# routing leave alone. The router takes a net's fixed wiring as part of the net and joins it wherever it passes,
# so obstructions hold every pair and leave only the landing open. The net then ends with a Via2 on the landing,
# and the other arm stays free for a later stepping.
proc stepping_reserve {} {
    set pairs [stepping_pairs]
    if {![dict size $pairs]} {
        return
    }
    set ::stepping_obstructions {}
    dict for {bit pair} $pairs {
        lassign [stepping_net $bit $pair] side net
        if {[$net getWire] ne "NULL"} {
            error "stepping: [$net getName] is routed before its jumper is drawn"
        }
        set places [stepping_geometry $pair]
        stepping_draw $net $places $side
        stepping_obstruct $places $side
    }
    puts "stepping: [dict size $pairs] jumpers drawn, their arms held for the route"
}

# In the timing ECO the nets of the pairs and every cell on them stay as routed, and the pairs are held as in
# the route. The cells on the nets are returned, to be kept in place while new cells are legalized.
proc stepping_hold {} {
    set pairs [stepping_pairs]
    if {![dict size $pairs]} {
        return {}
    }
    set ::stepping_obstructions {}
    set cells {}
    dict for {bit pair} $pairs {
        lassign [stepping_net $bit $pair] side net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend cells $inst
            }
        }
        stepping_obstruct [stepping_geometry $pair] $side
    }
    puts "stepping: [dict size $pairs] bit nets and [llength $cells] cells on them held"
    return $cells
}

# after the last routing repair: every net must meet its jumper at the landing, and the obstructions go
proc stepping_release {} {
    if {![info exists ::stepping_obstructions]} {
        return
    }
    set pairs [stepping_pairs]
    dict for {bit pair} $pairs {
        lassign [stepping_net $bit $pair] side net
        lassign [dict get [stepping_geometry $pair] landing] x y
        set reached 0
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal2" && \
                        [$shape xMin] < $x && $x < [$shape xMax] && [$shape yMin] < $y && $y < [$shape yMax]} {
                    set reached 1
                }
            }
        }
        if {!$reached} {
            error "stepping: the route of [$net getName] has no Via2 on its landing ([expr {$x / double($::stepping_dbu)}], [expr {$y / double($::stepping_dbu)}]) um"
        }
    }
    foreach obstruction $::stepping_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    unset ::stepping_obstructions
    puts "stepping: [dict size $pairs] nets meet their jumpers at the landing"
}

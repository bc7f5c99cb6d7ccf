# Spare cells for metal-only changes, in clusters over the logic of each unit. Every position follows from the
# macros and the core, so both revisions get the same spares, and they are FIXED before global placement so
# that placement, repair, the tree, the ECO and fill all work around them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc units {value} {
    expr {round($value * $::dbu)}
}
proc microns {value} {
    expr {$value / double($::dbu)}
}

# mixes: type, master and count
set standard_mix {
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    aoi22 sg13g2_a22oi_1 1
    mux2 sg13g2_mux2_1 1
    buf sg13g2_buf_2 1
    xor2 sg13g2_xor2_1 1
    flop sg13g2_dfrbp_1 2
}
# The decision and register clusters carry more flops, XOR gates and multiplexers, enough for a change detector
# on the link mode with its status flag and read path.
set rich_mix {
    inv sg13g2_inv_1 3
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    aoi22 sg13g2_a22oi_1 1
    mux2 sg13g2_mux2_1 2
    buf sg13g2_buf_2 1
    xor2 sg13g2_xor2_1 2
    xnor2 sg13g2_xnor2_1 1
    flop sg13g2_dfrbp_1 3
}
set tie_loads 8

# In the compact outline the spare flops are scan flops, stitched into the chains with their data inputs tied, so
# that a change that uses one stays testable.
set compact [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"}]
if {$compact} {
    set standard_mix [string map {sg13g2_dfrbp_1 sg13g2_sdfrbp_1} $standard_mix]
    set rich_mix [string map {sg13g2_dfrbp_1 sg13g2_sdfrbp_1} $rich_mix]
}

# floorplan anchors
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set plain [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[regexp {banks\[(\d)\]\.bank\.(lower|upper)\.macro$} $plain -> bank half]} {
        dict set banks $bank $half $edges
    } elseif {[regexp {store\[(\d)\]\.macro\.macro$} $plain -> store]} {
        set working($store) $edges
    } elseif {[regexp {decide\.store\.macro$} $plain]} {
        set sinr_store $edges
    }
}
if {[dict size $banks] != 6 || ![info exists working(1)] || ![info exists sinr_store]} {
    error "spares: the floorplan lacks covariance pairs, working stores or the SINR store"
}

# The middle band spans the core width from the SINR store's top to the working stores' feet. Its clusters stand
# at fractions of it, where the base layout holds each unit's registers.
set band_x0 $core_x0
set band_width [expr {$core_x1 - $core_x0}]
set band_y0 [lindex $sinr_store 3]
set band_height [expr {[lindex $working(0) 1] - $band_y0}]
proc in_band {u v} {
    list [expr {$::band_x0 + $u * $::band_width}] [expr {$::band_y0 + $v * $::band_height}]
}

# region, mix and cluster centres
set band_places {
    lane standard {{0.40 0.45} {0.52 0.45} {0.64 0.45} {0.40 0.82} {0.52 0.82} {0.64 0.82}}
    eig standard {{0.30 0.22} {0.58 0.30}}
    sinr standard {{0.78 0.25} {0.87 0.45} {0.80 0.58}}
    decide rich {{0.76 0.08} {0.86 0.14} {0.84 0.30}}
    regs rich {{0.71 0.48} {0.75 0.66} {0.71 0.80}}
    cov standard {{0.20 0.20} {0.26 0.50}}
    ingest standard {{0.06 0.12} {0.06 0.45}}
    est standard {{0.015 0.30}}
    dec standard {{0.985 0.25}}
}
# The compact outline's band holds the lane under the working stores, SINR and decision in the east, the
# covariance control west of the centre and ingest in the west strip. Its register block sits beside the AXI pins.
if {$compact} {
    set band_places {
        lane standard {{0.30 0.75} {0.45 0.75} {0.60 0.75} {0.30 0.35} {0.42 0.35} {0.62 0.35}}
        eig standard {{0.38 0.08} {0.78 0.25}}
        sinr standard {{0.85 0.30} {0.92 0.50} {0.85 0.70}}
        decide rich {{0.965 0.08} {0.96 0.40} {0.95 0.80}}
        cov standard {{0.19 0.30} {0.25 0.12}}
        ingest standard {{0.06 0.25} {0.06 0.75}}
        est standard {{0.015 0.60}}
        dec standard {{0.985 0.45}}
    }
}
set clusters {}
foreach {region mix places} $band_places {
    foreach place $places {
        lappend clusters [list $region $mix {*}[in_band {*}$place]]
    }
}

# AXI pins on the north edge between the working stores, or east of them in the compact outline
set gap_x0 [lindex $working(0) 2]
set gap_x1 [lindex $working(1) 0]
if {$compact} {
    set gap_x0 [lindex $working(1) 2]
    set gap_x1 $core_x1
    foreach fraction {0.2 0.5 0.8} {
        lappend clusters [list regs rich [expr {$gap_x0 + $fraction * ($gap_x1 - $gap_x0)}] \
            [expr {[lindex $working(1) 1] + 40}]]
    }
}
foreach fraction {0.3 0.7} {
    lappend clusters [list axi standard [expr {$gap_x0 + $fraction * ($gap_x1 - $gap_x0)}] [expr {$core_y1 - 25}]]
}

# scan, BIST and test pins on the south edge in the column gap
set west_x1 [lindex [dict get $banks 0 lower] 2]
set east_x0 [lindex [dict get $banks 3 lower] 0]
lappend clusters [list south standard [expr {($west_x1 + $east_x0) / 2}] [expr {$core_y0 + 40}]]

# Three in each bank channel, in its middle rows away from both pin edges, the nearest 235 um from the column gap.
# The gap's mouths carry the buses of all six banks, and with a cluster 130 um from them the rate revision's
# global route overflowed there by one track.
dict for {bank pair} $banks {
    lassign [dict get $pair lower] x0 - x1 lower_top
    set upper_foot [lindex [dict get $pair upper] 1]
    foreach fraction {0.3 0.6 0.9} {
        set x [expr {$bank < 3 ? $x1 - $fraction * ($x1 - $x0) : $x0 + $fraction * ($x1 - $x0)}]
        lappend clusters [list bank$bank standard $x [expr {($lower_top + $upper_foot) / 2}]]
    }
}

# places taken: placed cells and blockages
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

# first free span of the given width in a row, searched outwards from x
proc free_span {row x width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
        set x0 [expr {$start + $offset}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
            continue
        }
        set clear 1
        foreach area $::taken {
            lassign $area ax0 ay0 ax1 ay1
            if {$ax0 < $x1 && $x0 < $ax1 && $ay0 < [$box yMax] && [$box yMin] < $ay1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x0
        }
    }
    return ""
}

proc nearest_row {y a b} {
    set distance_a [expr {abs([[$a getBBox] yMin] - $y)}]
    set distance_b [expr {abs([[$b getBBox] yMin] - $y)}]
    expr {$distance_a < $distance_b ? -1 : $distance_a > $distance_b ? 1 : 0}
}

proc make_cluster {region index x y mix} {
    global block db
    set x [units $x]
    set y [units $y]
    set site [units 0.48]
    set gap [expr {2 * $site}]
    set prefix spare_${region}_$index

    # cells of the mix, and the ties that their inputs need
    set cells {}
    set low 0
    set high 0
    set free 0
    foreach {type master count} $mix {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list ${prefix}_${type}_$n $master]
            foreach mterm [[$db findMaster $master] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                switch [$mterm getName] {
                    D {incr low}
                    RESET_B {incr high}
                    SCD - SCE {}
                    default {incr free}
                }
            }
        }
    }
    set high_ties [expr {($high + $::tie_loads - 1) / $::tie_loads}]
    set free [expr {max(0, $free - ($high_ties * $::tie_loads - $high))}]
    set low_ties [expr {($low + $free + $::tie_loads - 1) / $::tie_loads}]
    for {set n 0} {$n < $high_ties} {incr n} {
        lappend cells [list ${prefix}_tiehi_$n sg13g2_tiehi]
    }
    for {set n 0} {$n < $low_ties} {incr n} {
        lappend cells [list ${prefix}_tielo_$n sg13g2_tielo]
    }

    # four rows of about equal width, widest cells first
    set rows [lsort -command [list nearest_row $y] [$block getRows]]
    set widths {0 0 0 0}
    set members {{} {} {} {}}
    foreach cell [lsort -decreasing -integer -index 2 [lmap cell $cells {
        list {*}$cell [[$db findMaster [lindex $cell 1]] getWidth]
    }]] {
        set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset widths $line [expr {[lindex $widths $line] + [lindex $cell 2] + $gap}]
        lset members $line [concat [lindex $members $line] [list $cell]]
    }
    set line 0
    foreach row $rows {
        if {$line == 4} {
            break
        }
        set start [free_span $row $x [expr {[lindex $widths $line] - $gap}]]
        if {$start eq ""} {
            continue
        }
        set box [$row getBBox]
        foreach cell [lindex $members $line] {
            lassign $cell name master width
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $start [$box yMin]
            $inst setPlacementStatus FIRM
            incr start [expr {$width + $gap}]
        }
        lappend ::taken [list [expr {$start - [lindex $widths $line]}] [$box yMin] $start [$box yMax]]
        incr line
    }
    if {$line < 4} {
        error "spares: no room for cluster $prefix near ([microns $x], [microns $y]) um"
    }

    # inputs on the ties, at most eight loads each, the reset pins high and the data pins low
    set slots {}
    foreach cell $cells {
        lassign $cell name master
        if {[string match sg13g2_tie* $master]} {
            set inst [$block findInst $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
            lappend slots [list $net [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}] 0]
        }
    }
    set clock [[$block findBTerm clk] getNet]
    set levels {D low RESET_B high CLK clock SCE scan SCD chain}
    foreach order {fixed free} {
        foreach cell $cells {
            set inst [$block findInst [lindex $cell 0]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set pin [$mterm getName]
                set want any
                if {[dict exists $levels $pin]} {
                    set want [dict get $levels $pin]
                }
                if {$want eq "clock"} {
                    if {$order eq "fixed"} {
                        $iterm connect $clock
                    }
                    continue
                }
                # scan enable on its port, and scan data on the flop's own output until the chains are stitched
                if {$want eq "scan"} {
                    if {$order eq "fixed"} {
                        $iterm connect [$block findNet scan_en]
                    }
                    continue
                }
                if {$want eq "chain"} {
                    if {$order eq "fixed"} {
                        set output [odb::dbNet_create $block "[$inst getName]_scan"]
                        [$inst findITerm Q] connect $output
                        $iterm connect $output
                    }
                    continue
                }
                if {($order eq "fixed") != ($want ne "any")} {
                    continue
                }
                set found -1
                for {set slot 0} {$slot < [llength $slots]} {incr slot} {
                    lassign [lindex $slots $slot] net level loads
                    if {$loads < $::tie_loads && ($want eq "any" || $want eq $level)} {
                        set found $slot
                        break
                    }
                }
                if {$found < 0} {
                    error "spares: the ties of $prefix have no room for [$inst getName]/$pin"
                }
                lassign [lindex $slots $found] net level loads
                $iterm connect $net
                lset slots $found 2 [expr {$loads + 1}]
            }
        }
    }

    # Everything but the flops is dont_touch, and so are the tie nets. A dont_touch flop would stop the tree
    # builder when it connects its clock pin.
    foreach cell $cells {
        if {![string match *_flop_* [lindex $cell 0]]} {
            [$block findInst [lindex $cell 0]] setDoNotTouch 1
        }
    }
    foreach slot $slots {
        [lindex $slot 0] setDoNotTouch 1
    }
    return [llength $cells]
}

# clusters, numbered within their region
set total 0
foreach cluster $clusters {
    lassign $cluster region mix x y
    set index [expr {[incr count($region)] - 1}]
    incr total [make_cluster $region $index $x $y [set ${mix}_mix]]
}
global_connect
puts "spares: $total cells in [llength $clusters] clusters"

# Keeps each covariance bank's logic beside its macro pair during global placement.
#
# A bank's registers keep the name cov.banks[N].*. A logic cell without a register name belongs to bank N when
# everything that its outputs reach, through other logic cells, is bank N's: its registers or its macros. Each
# bank's cells go into a region that spans its pair's channel, from the core edge to the middle of the column gap,
# so the channel, the strip beside it and half of the gap at the channel's height. The region is exclusive, so no
# other logic fills the channel. Without it the placer spread about 40% of banks 0 and 3 over the middle band,
# and their macro buses crossed the macro rows through the channel mouths (runs/route_overflow.rst).
# The regions hold only for global placement: bank_regions_release removes them before the repairs, whose new
# buffers then stand next to the cells that they drive.

proc bank_owner {inst} {
    global bank_owner
    set name [$inst getName]
    if {[info exists bank_owner($name)]} {
        return $bank_owner($name)
    }
    # a guard against loops: a cell on one counts as nobody's
    set bank_owner($name) -1
    set result ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            set result -1
            break
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $inst} {
                continue
            }
            set owner [bank_owner [$load getInst]]
            if {$result eq ""} {
                set result $owner
            } elseif {$result != $owner} {
                set result -1
                break
            }
        }
        if {$result == -1} {
            break
        }
    }
    if {$result eq ""} {
        set result -1
    }
    set bank_owner($name) $result
    return $result
}

proc bank_regions {} {
    global bank_owner
    array unset bank_owner
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set sequential {^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)}

    # registers and macros are their own bank's or nobody's
    set pairs {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        set bank -1
        regexp {^cov\.banks\[(\d)\]\.} $plain -> bank
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set bank_owner([$inst getName]) $bank
            if {$bank >= 0} {
                dict lappend pairs $bank [$inst getBBox]
            }
        } elseif {[regexp $sequential [$master getName]]} {
            set bank_owner([$inst getName]) $bank
        }
    }
    if {[dict size $pairs] != 6} {
        error "found the macros of [dict size $pairs] covariance banks, not 6"
    }

    # the gap between the columns, from the macros' edges
    set west_edge {}
    set east_edge {}
    dict for {bank boxes} $pairs {
        foreach box $boxes {
            if {$bank < 3} {
                lappend west_edge [$box xMax]
            } else {
                lappend east_edge [$box xMin]
            }
        }
    }
    set middle [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2}]

    # regions: the pair's height, from the core edge to the middle of the gap
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set bank [bank_owner $inst]
        if {$bank >= 0} {
            dict lappend members $bank $inst
        }
    }
    set report {}
    dict for {bank boxes} $pairs {
        # between the lower macro's top edge and the upper macro's bottom edge
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
        if {$bank < 3} {
            set x0 [$core xMin]
            set x1 $middle
        } else {
            set x0 $middle
            set x1 [$core xMax]
        }
        set region [odb::dbRegion_create $block bank_region_$bank]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region bank_group_$bank]
        set area 0.0
        foreach inst [dict get $members $bank] {
            $group addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
        # free area: the box less the macros and their keep-outs, as the rows give it
        set free 0.0
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            set lx [expr {max([$rbox xMin], $x0)}]
            set ux [expr {min([$rbox xMax], $x1)}]
            if {$ux > $lx && [$rbox yMin] >= $y0 && [$rbox yMax] <= $y1} {
                set free [expr {$free + ($ux - $lx) * double([$rbox yMax] - [$rbox yMin]) / $dbu / $dbu}]
            }
        }
        lappend report [format "bank %d: %d cells, %.0f um2 in %.0f um2 of rows (%.0f%%), box %.1f %.1f %.1f %.1f" \
            $bank [llength [dict get $members $bank]] $area $free [expr {100 * $area / $free}] \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    puts "bank regions:\n[join $report \n]"
}

proc bank_regions_release {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match bank_group_* [$group getName]]} {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match bank_region_* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
}


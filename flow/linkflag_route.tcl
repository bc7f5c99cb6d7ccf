source $::env(FLOW_DIR)/common.tcl

proc read_changed_nets {block} {
    set changed [dict create]
    set file [open $::results/changed_nets.txt]
    foreach name [split [read $file] "\n"] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        # a net that the patch removed has nothing to route
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set changed $name $net
        }
    }
    close $file
    if {![dict size $changed]} {
        error "$::results/changed_nets.txt names no net of the layout"
    }
    return $changed
}

proc overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            return 1
        }
    }
    return 0
}

# The net's wires become special wires of the same shapes. A pin that is not to be joined is taken off the net in
# the scratch session, so the wires that reach into its box on Metal1 lose their Metal1, and the cuts of their vias
# are held as obstructions.
proc hold_wires {net {pins {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set block [ord::get_db_block]
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set blocked 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            set boxes {}
            foreach part [$via getBoxes] {
                lappend boxes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                   [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
        } else {
            set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        set touching 0
        foreach box $boxes {
            if {[[lindex $box 0] getName] eq "Metal1" && [overlaps [lrange $box 1 4] $pins]} {
                set touching 1
            }
        }
        if {$touching} {
            foreach box $boxes {
                if {[[lindex $box 0] getType] eq "CUT"} {
                    odb::dbObstruction_create $block {*}$box
                } elseif {[[lindex $box 0] getName] ne "Metal1"} {
                    odb::dbSBox_create $special {*}$box NONE
                }
            }
            incr blocked
        } elseif {[$shape isVia]} {
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special {*}[lindex $boxes 0] NONE
        }
    }
    odb::dbWire_destroy $wire
    return $blocked
}

# Scratch session: only the new branches are routed, in the trimmed layout, and flow/linkflag_splice.py then adds
# their wires to the trimmed DEF, so that every other line of it stays as it was.
if {$::env(LINKFLAG_STEP) eq "route"} {
    read_def $results/6_0_patched.def
    set block [ord::get_db_block]
    set changed [read_changed_nets $block]
    set cells [llength [$block getInsts]]

    # pins to join, a net a line: the new pins and one pin of each part of the kept wiring
    set joins [dict create]
    set file [open $results/route_pins.txt]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] > 1} {
            dict set joins [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file

    # Every other net is held as a special net, with its wires turned into special wires of the same shapes. The
    # router leaves those in place, whereas it moves ordinary wires of neighbours and clock trunks to make way,
    # even when they are fixed or dont_touch.
    set held {}
    set routed {}
    set blocked 0
    set anchors 0
    set scratch {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        # the database keeps the DEF's escapes in bus names, route_pins.txt has none
        set name [string map {\\ ""} [$net getName]]
        if {![dict exists $joins $name]} {
            hold_wires $net
            $net setSpecial
            lappend held $net
            continue
        }

        # A net keeps its wires as special wires of its own, and only the pins to join stay on it, so that the
        # router adds just the branches that join them.
        set keep {}
        foreach pin [dict get $joins $name] {
            if {[string index $pin 0] ne "@"} {
                lappend keep $pin
                continue
            }

            # a pin of the scratch session on a kept wire, where the new branches join it
            regexp {^@([^:]+):(-?\d+),(-?\d+),(-?\d+),(-?\d+)$} $pin -> layer x1 y1 x2 y2
            set bterm [odb::dbBTerm_create $net "linkflag_anchor_[incr anchors]"]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
            $bpin setPlacementStatus FIRM
            lappend scratch $bterm
            lappend keep "PIN/[$bterm getName]"
        }
        set left {}
        foreach iterm [$net getITerms] {
            set pin "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            if {[lsearch -exact $keep $pin] < 0} {
                lappend left $iterm
            }
        }
        set boxes {}
        foreach iterm $left {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $iterm disconnect
        }
        incr blocked [hold_wires $net $boxes]
        foreach bterm [$net getBTerms] {
            if {[lsearch -exact $keep "PIN/[$bterm getName]"] < 0} {
                error "port [$bterm getName] of $name is not among the pins to join"
            }
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins != [llength $keep]} {
            error "$name has $pins of its [llength $keep] pins to join"
        }
        lappend routed $net
    }
    puts "linkflag: [llength $routed] nets to route at [llength $scratch] kept wires, [llength $held] nets held, $blocked wires on pins taken off"

    # new branches only
    set layers $::env(LINKFLAG_LAYERS)
    set_routing_layers -signal $layers -clock $layers
    global_route_clean $results/6_0_congestion.rpt
    route_with_metal_only -output_drc $results/6_0_route_drc.rpt -verbose 1

    set added [expr {[llength [$block getInsts]] - $cells}]
    if {$added != 0} {
        error "the router added $added cells"
    }

    # Only the new branches are read from this DEF. The held wires are dropped first, since a patch of odd width
    # cannot be written as a special wire.
    foreach net [concat $held $routed] {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    foreach bterm $scratch {
        odb::dbBTerm_destroy $bterm
    }
    write_def $results/6_0_routed.def
    exit
}

# The spliced layout: database, netlist, then the checks of the whole layout. flow/linkflag_wires.py gives the
# figures of the change.
read_def $results/6_final.def
set block [ord::get_db_block]
write_db $results/6_final.odb
write_verilog $results/6_final.v
set changed [read_changed_nets $block]

set open {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $name
    }
}

# A dead end is allowed on an upper stub that the trim kept, and an overlap on the kept wire where a net's new
# branches join it. The wiring check prints places in microns.
proc read_places {path pattern} {
    set places {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        foreach item [lrange $line 1 end] {
            if {[regexp $pattern "[lindex $line 0] $item" -> layer x1 y1 x2 y2]} {
                lappend places [list [lindex $line 0] $layer $x1 $y1 $x2 $y2]
            }
        }
    }
    close $file
    return $places
}
set stubs {}
set file [open $results/stubs.txt]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 6} {
        lappend stubs $line
    }
}
close $file
set joins [read_places $results/route_pins.txt {^\S+ @([^:]+):(-?\d+),(-?\d+),(-?\d+),(-?\d+)$}]
proc inside {places net x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    foreach place $places {
        lassign $place name at x1 y1 x2 y2
        if {[string map {\\ ""} $net] eq $name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

set antennas [check_antennas -verbose]
with_output_to_variable text {set faults [wiring_faults]}
puts $text
set allowed 0
foreach line [split $text "\n"] {
    if {[regexp {^(DeadEnd|Overlap) (\S+) (\S+) \(([-\d.]+), ([-\d.]+)\)$} $line -> kind net layer x y]} {
        if {($kind eq "DeadEnd" && [inside $stubs $net $x $y]) || ($kind eq "Overlap" && [inside $joins $net $x $y])} {
            incr allowed
        }
    }
}
set faults [expr {$faults - $allowed}]
drt::check_drc -output_file $results/6_final_drc.rpt
set violations 0
set report [open $results/6_final_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type} $line]} {
        incr violations
    }
}
close $report
puts "linkflag: $violations routing violations, $antennas antenna violations, $faults wiring faults\
      ($allowed dead ends of kept stubs and overlaps at joins left aside), [llength $open] changed nets open"
if {$violations || $antennas || $faults || [llength $open]} {
    error "the metal-only route is not clean: [lrange $open 0 9]"
}

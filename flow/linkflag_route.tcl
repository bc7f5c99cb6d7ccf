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

# Scratch session: the changed nets are routed in the patched layout, and flow/linkflag_splice.py then copies their
# wires into the patched DEF, so that every other line of it stays as it was.
if {$::env(LINKFLAG_STEP) eq "route"} {
    read_def $results/6_0_patched.def
    set block [ord::get_db_block]
    set changed [read_changed_nets $block]
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            error "changed net $name still has wires in the patched layout"
        }
    }
    set cells [llength [$block getInsts]]

    # Every other net is held as a special net, with its wires turned into special wires of the same shapes. The
    # router leaves those in place, whereas it moves ordinary wires of neighbours and clock trunks to make way,
    # even when they are fixed or dont_touch.
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set held {}
    foreach net [$block getNets] {
        # the database keeps the DEF's escapes in bus names, changed_nets.txt has none
        if {[$net isSpecial] || [dict exists $changed [string map {\\ ""} [$net getName]]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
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
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        lappend held $net
    }
    puts "linkflag: [dict size $changed] nets to route, [llength $held] nets held"

    # changed nets only
    set layers $::env(LINKFLAG_LAYERS)
    set_routing_layers -signal $layers -clock $layers
    global_route_clean $results/6_0_congestion.rpt
    route_with_metal_only -output_drc $results/6_0_route_drc.rpt -verbose 1

    set added [expr {[llength [$block getInsts]] - $cells}]
    if {$added != 0} {
        error "the router added $added cells"
    }

    # Only the changed nets' wires are read from this DEF. The held wires are dropped first, since a patch of odd
    # width cannot be written as a special wire.
    foreach net $held {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    write_def $results/6_0_routed.def
    exit
}

# The spliced layout: database, netlist, then the checks of the whole layout and the figures of the new wires.
read_def $results/6_final.def
set block [ord::get_db_block]
write_db $results/6_final.odb
write_verilog $results/6_final.v
set changed [read_changed_nets $block]

# Rectangles of a path carry half the width beyond each end, so a segment's length is its long side less its
# short side.
set length [dict create]
set cuts [dict create]
set used [dict create]
set routed 0
set open {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open $name
        }
        continue
    }
    incr routed
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                dict set used $layer 1
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    dict incr cuts $layer
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            dict set used $layer 1
            set long [expr {max([$shape getDX], [$shape getDY])}]
            set short [expr {min([$shape getDX], [$shape getDY])}]
            set um [expr {($long - $short) / double([$block getDbUnitsPerMicron])}]
            if {![dict exists $length $layer]} {
                dict set length $layer 0.0
            }
            dict set length $layer [expr {[dict get $length $layer] + $um}]
        }
    }
}
puts "linkflag: $routed of [dict size $changed] changed nets routed"
foreach layer [lsort [dict keys $length]] {
    puts [format "linkflag: wire %s %.2f um" $layer [dict get $length $layer]]
}
foreach layer [lsort [dict keys $cuts]] {
    puts "linkflag: vias $layer [dict get $cuts $layer]"
}
set order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[dict exists $used [$layer getName]]} {
        lappend order [$layer getName]
    }
}
puts "linkflag: layers [join $order {, }]"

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
puts "linkflag: $violations routing violations, $antennas antenna violations, $faults wiring faults, [llength $open] changed nets open"
if {$violations || $antennas || $faults || [llength $open]} {
    error "the metal-only route is not clean: [lrange $open 0 9]"
}

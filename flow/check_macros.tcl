# every macro inside the core, on the manufacturing grid, R0 or MX, and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
}
if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
}
puts "macros: [expr {[llength $boxes] / 5}] placed legally"

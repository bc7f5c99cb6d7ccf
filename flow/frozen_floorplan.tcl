source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC)
check_constraints

# outline and tracks of the signed-off layout
source $results/frozen.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
foreach {layer pitches} $tracks {
    lassign $pitches x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# rows as the macro halos left them there
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach row $rows {
    lassign $row name site_name x y orient count step
    if {$site_name ne [$site getName]} {
        error "row $name stands on site $site_name"
    }
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $step
}

source $::env(FLOW_DIR)/scan_swap.tcl

# macros where they were signed off
set placed {}
foreach macro $macros {
    lassign $macro name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name of the frozen layout is not in the netlist"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed $name
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "macro [$inst getName] has no place in the frozen layout"
    }
}
foreach box $blockages {
    odb::dbBlockage_create $block {*}$box
}
source $::env(FLOW_DIR)/check_macros.tcl

# pins with their layers and shapes
set dbu [$block getDbUnitsPerMicron]
set shapes [dict create]
foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name of the frozen layout is not in the netlist"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    dict set shapes $name [list $layer $x0 $y0 $x1 $y1]
}
set moved {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
        lappend moved "$name has no pin"
        continue
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$found ne [list [dict get $shapes $name]]} {
        lappend moved "$name is $found, not [dict get $shapes $name]"
    }
}
if {[llength $moved]} {
    error "pins differ from the frozen layout:\n[join [lrange $moved 0 19] \n]"
}
puts "frozen: [llength $placed] macros, [llength $rows] rows and [dict size $shapes] pins as in the frozen layout"

save_stage 3_pins

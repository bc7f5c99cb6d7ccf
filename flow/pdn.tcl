source $::env(FLOW_DIR)/common.tcl
read_db $results/3_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$|^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, and upright TopMetal1 straps that are the block's supply pins
set pitch 75.6
if {[info exists ::env(PDN_PITCH)] && $::env(PDN_PITCH) ne ""} {
    set pitch $::env(PDN_PITCH)
}
set offset 13.6
set width 2.2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset -extend_to_boundary

# two more VDD straps at the head of the gap between the covariance columns
# The rails at the head of the gap are about 100 um long and cross only one VDD strap, and the clock root sits on
# them. Two extra straps a quarter pitch either side of that one give each of these rails three VDD stacks. Their
# stacks between the columns are removed after pdngen, because the vertical tracks there are the busiest of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set column_top 0
foreach inst [$block getInsts] {
    if {![string match {cov.banks*} [$inst getName]] || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set column_top [expr {max($column_top, [$box yMax])}]
    if {[$box xMax] < $middle} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } elseif {[$box xMin] > $middle} {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set core_west [[$block getCoreArea] xMin]
set gap_centre [expr {(($west_edge + $east_edge) / 2.0 - $core_west) / $dbu}]
set first_vdd [expr {$offset + $pitch / 2}]
set gap_vdd [expr {$first_vdd + round(($gap_centre - $first_vdd) / $pitch) * $pitch}]
set compact [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"}]
set gap_straps {}
# The compact gap takes a second VDD strap a quarter pitch east of the middle one, with its stacks, since the gap's
# rails beside the macros reach one VDD strap only at its pitch and its stacks read up to 93% of their limit.
if {$compact} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch \
        -offset [expr {$gap_vdd + $pitch / 4}] -number_of_straps 1 -nets VDD -extend_to_boundary
}
if {!$compact} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch [expr {$pitch / 2}] \
        -offset [expr {$gap_vdd - $pitch / 4}] -number_of_straps 2 -nets VDD -extend_to_boundary
    foreach shift {-0.25 0.25} {
        lappend gap_straps [expr {$core_west + round(($gap_vdd + $shift * $pitch) * $dbu)}]
    }
}

# one more strap in each side strip, of the net that crosses the strip only once
# The strips' rails end at the columns, so they cross one VDD strap in the west strip and one VSS strap in the
# east strip, and clock buffers stand on them. Below the columns' top these straps get stacks only where the tree
# needs them (flow/cts.tcl).
set west_vdd [expr {$first_vdd + $pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $west_vdd -number_of_straps 1 \
    -nets VDD -extend_to_boundary
# In the compact outline the west strip's rails have no other VDD strap to drain to, so this one keeps its stacks.
set west_strap [expr {$core_west + round($west_vdd * $dbu)}]
if {!$compact} {
    lappend gap_straps $west_strap
}
set core_width [expr {double([[$block getCoreArea] xMax] - $core_west) / $dbu}]
set east_vss [expr {$offset + floor(($core_width - $offset) / $pitch) * $pitch - $pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $east_vss -number_of_straps 1 \
    -nets VSS -extend_to_boundary
set east_strap [expr {$core_west + round($east_vss * $dbu)}]

# A revision with more logic in the east strip (PDN_EAST_VDD) gets a VDD strap east of the last one as well, since
# the rails between that strap and the core's edge drain to it alone. It keeps its stacks all the way down.
if {[info exists ::env(PDN_EAST_VDD)] && $::env(PDN_EAST_VDD) eq "1"} {
    set east_vdd [expr {$first_vdd + floor(($core_width - $first_vdd) / $pitch) * $pitch + $pitch / 4}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $east_vdd -number_of_straps 1 \
        -nets VDD -extend_to_boundary
    puts [format "pdn: east VDD strap at x %.2f um" [expr {double($core_west) / $dbu + $east_vdd}]]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros: level Metal5 straps across each macro reach its upright Metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# stacks of the gap straps between the columns, their vias and the Metal5 pads that pdngen adds to them
set removed 0
foreach {supply extra} [list VDD $gap_straps VSS [list $east_strap]] {
    foreach wire [[$block findNet $supply] getSWires] {
        foreach box [$wire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y >= $column_top || ![llength [lsearch -all -exact $extra $x]]} {
                continue
            }
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
if {$compact} {
    puts [format "pdn: column gap %.2f to %.2f um, extra VDD straps at x %.2f (gap) and %.2f um (west strip), VSS at %.2f um, %d shapes below y %.2f um removed" \
        [expr {double($west_edge) / $dbu}] [expr {double($east_edge) / $dbu}] \
        [expr {double($core_west) / $dbu + $gap_vdd + $pitch / 4}] [expr {double($west_strap) / $dbu}] \
        [expr {double($east_strap) / $dbu}] $removed [expr {double($column_top) / $dbu}]]
} else {
    puts [format "pdn: column gap %.2f to %.2f um, extra VDD straps at x %.2f, %.2f and %.2f um, VSS at %.2f um, %d of their shapes below y %.2f um removed" \
        [expr {double($west_edge) / $dbu}] [expr {double($east_edge) / $dbu}] \
        [expr {double([lindex $gap_straps 0]) / $dbu}] [expr {double([lindex $gap_straps 1]) / $dbu}] \
        [expr {double([lindex $gap_straps 2]) / $dbu}] [expr {double($east_strap) / $dbu}] \
        $removed [expr {double($column_top) / $dbu}]]
}

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn

source $::env(FLOW_DIR)/common.tcl
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# roles by instance name
# covariance banks 0 to 2 hold the Gram matrix (west column), 3 to 5 the residual (east column);
# the macro of word bits 63:0 is the lower one of its pair
set covariance_pattern {banks\[(\d)\]\.bank\.(lower|upper)\.macro$}
set working_pattern {store\[(\d)\]\.macro\.macro$}
set sinr_pattern {decide\.store\.macro$}

set covariance {}
set working {}
set sinr {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[regexp $covariance_pattern $plain -> bank half]} {
        dict set covariance $bank $half $name
    } elseif {[regexp $working_pattern $plain -> lane]} {
        dict set working $lane $name
    } elseif {[regexp $sinr_pattern $plain]} {
        lappend sinr $name
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $covariance] != 6 || [dict size $working] != 2 || [llength $sinr] != 1} {
    error "expected 6 covariance pairs, 2 working stores and 1 SINR store"
}

# positions on the row and site grid
set row_height 3.78
set site_width 0.48
proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# south band: two columns of three face-to-face pairs, bank 0 and bank 3 nearest the middle of the block
set covariance_width 784.48
set covariance_height 64.36
# Each bank's logic (about 43,700 um2 with scan) stays in its channel, so the channel is 95 um tall, not the 75 um
# of the first floorplan. All six banks reach the middle band mostly through the gap, so it is 120 um wide, not 80;
# the strips keep 105.7 um. Narrower ones left the global route overflowing (runs/route_overflow.rst).
set channel 95.0
set column_gap 120.0
set back_gap 10.0
set strip [expr {($core_x1 - $core_x0 - 2 * $covariance_width - $column_gap) / 2}]
set west_x [snap_down [expr {$core_x0 + $strip}] $core_x0 $site_width]
set east_x [snap_up [expr {$west_x + $covariance_width + $column_gap}] $core_x0 $site_width]

set placements {}
foreach {column x first} [list west $west_x 0 east $east_x 3] {
    set y $core_y0
    for {set row 0} {$row < 3} {incr row} {
        set bank [expr {$first + 2 - $row}]
        set lower_y $y
        set upper_y [snap_up [expr {$lower_y + $covariance_height + $channel}] $core_y0 $row_height]
        lappend placements [dict get $covariance $bank lower] $x $lower_y MX
        lappend placements [dict get $covariance $bank upper] $x $upper_y R0
        set y [snap_up [expr {$upper_y + $covariance_height + $back_gap}] $core_y0 $row_height]
    }
    set column_top($column) $y
}

# SINR store back to back on the east column, pins up to the decision logic
lappend placements [lindex $sinr 0] $east_x $column_top(east) MX

# working stores flush with the north corners, pins down to their lanes
set working_width 702.83
set working_height 136.97
set north_y [expr {round(($core_y1 - $working_height) * 200) / 200.0}]
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
    # side by side at the middle of the north edge, over the lane, with a channel between them
    set store_gap 40.32
    set store_x0 [snap_down [expr {($core_x0 + $core_x1 - $store_gap) / 2 - $working_width}] $core_x0 $site_width]
    set store_x1 [expr {round(($store_x0 + $working_width + $store_gap) * 200) / 200.0}]
    lappend placements [dict get $working 0] $store_x0 $north_y R0
    lappend placements [dict get $working 1] $store_x1 $north_y R0
} else {
    lappend placements [dict get $working 0] $core_x0 $north_y R0
    lappend placements [dict get $working 1] [expr {round(($core_x1 - $working_width) * 200) / 200.0}] $north_y R0
}

foreach {name x y orientation} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs: rows stay 10 um from the pinless ends and 4 um from the pin edges;
# the west column's top edge has no pins and gets a full 10 um
cut_rows -halo_width_x 10 -halo_width_y 4
set west_top [expr {$column_top(west) - $back_gap}]
set blockage [odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] [expr {round($west_top * $dbu)}] \
    [expr {round(($west_x + $covariance_width) * $dbu)}] [expr {round(($west_top + 10.0) * $dbu)}]]

source $::env(FLOW_DIR)/check_macros.tcl

save_stage 2_macros

source $::env(FLOW_DIR)/common.tcl
read_db $results/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no ports match $args"
    }
    return $names
}

# edges of the macro bands
set die [$block getDieArea]
set lowest_working [microns [$die yMax]]
set covariance_top 0
set west_column_end 0
set east_column_start [microns [$die xMax]]
set working_west_end 0
set working_east_start [microns [$die xMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set lowest_working [expr {min($lowest_working, [microns [$box yMin]])}]
        if {[microns [$box xMin]] < [microns [$die xMax]] / 2} {
            set working_west_end [microns [$box xMax]]
        } else {
            set working_east_start [microns [$box xMin]]
        }
    } else {
        set covariance_top [expr {max($covariance_top, [microns [$box yMax]])}]
        if {[microns [$box xMin]] < [microns [$die xMax]] / 2} {
            set west_column_end [microns [$box xMax]]
        } else {
            set east_column_start [expr {min($east_column_start, [microns [$box xMin]])}]
        }
    }
}

# estimator on the west edge and decisions on the east edge, both facing the middle band
set middle "[expr {$covariance_top + 10}]-[expr {$lowest_working - 10}]"
set_io_pin_constraint -region left:$middle -pin_names [ports est_*]
set_io_pin_constraint -region right:$middle -pin_names [ports dec_*]

# AXI4-Lite between the working stores, or east of them where they stand side by side
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
    set axi_east_end [microns [$die xMax]]
    set working_east_end 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
            set working_east_end [expr {max($working_east_end, [microns [[$inst getBBox] xMax]])}]
        }
    }
    set_io_pin_constraint -region top:[expr {$working_east_end + 10}]-[expr {$axi_east_end - 20}] -pin_names [ports s_axi_*]
} else {
    set_io_pin_constraint -region top:[expr {$working_west_end + 10}]-[expr {$working_east_start - 10}] -pin_names [ports s_axi_*]
}

# scan, memory test and test mode in the gap between the covariance columns
set_io_pin_constraint -region bottom:[expr {$west_column_end + 5}]-[expr {$east_column_start - 5}] -pin_names [ports scan_* bist_* test_mode]

# clock, reset and AXI phase at the south-west corner
set_io_pin_constraint -region bottom:20-60 -pin_names [ports clk rst_n axi_phase] -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10

save_stage 3_pins

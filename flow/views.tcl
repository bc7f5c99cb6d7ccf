# One corner and mode a session: with several corners loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views [dict create $::env(SLOW_LIB) [dict create slow $::env(SLOW_LIB) typ $::env(TYP_LIB) fast $::env(FAST_LIB)]]
foreach slow $::env(MACRO_SLOW_LIBS) typ $::env(MACRO_TYP_LIBS) fast $::env(MACRO_FAST_LIBS) {
    dict set views $slow [dict create slow $slow typ $typ fast $fast]
}
rename read_liberty read_liberty_file
proc read_liberty {file} {
    read_liberty_file [dict get $::views $file $::corner]
}
source $::env(FLOW_DIR)/common.tcl
rename read_liberty {}
rename read_liberty_file read_liberty

set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_FROM)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# sign-off's parasitics of the corner, delivered as they are and read back so that the models rest on that file
set spef $out/$::env(TOP)_$corner.spef
if {$mode eq "func"} {
    file copy -force $::env(VIEWS_SPEF) $spef
}
set divider ""
set file [open $spef]
while {$divider eq "" && [gets $file line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $file
if {$divider ne "/"} {
    puts "views: $spef has no *DIVIDER /"
    exit 1
}
read_spef $spef

# The router's timer by default counts inputs of one gate that carry one signal as switching together, which
# sign-off's timer does not; timed alone, the model agrees with sign-off on the AXI4-Lite write inputs.
time_inputs_alone
write_timing_model -library_name $::env(TOP)_${mode}_$corner -cell_name $::env(TOP) $out/$::env(TOP)_${mode}_$corner.lib

# mean clock arrival at the registers, which the port budgets of both modes count from, with the block's own drivers
if {$mode eq "func"} {
    foreach line [split [read [open $::env(SDC)]] "\n"] {
        if {[regexp {^set_driving_cell } $line]} {
            eval $line
        }
    }
    set arrivals [open $out/arrival_$corner.txt w]
    foreach clock {clk axi_clk} {
        puts $arrivals [format "%s %.4f" $clock [mean_clock_arrival $clock]]
    }
    close $arrivals
}

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $out/$::env(TOP).lef
}
puts "views: $mode $corner written"

# One corner a session: with several loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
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

# parasitics of the corner, read back so that the model rests on the delivered file
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $out/$::env(TOP)_$corner.spef
read_spef $out/$::env(TOP)_$corner.spef

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out/$::env(TOP)_$corner.lib

# mean clock arrival at the registers, which the port budgets count from, with the block's own drivers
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

if {$corner eq "slow"} {
    write_abstract_lef $out/$::env(TOP).lef
}
puts "views: $corner written"

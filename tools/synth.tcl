set top $::env(TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner first: it sets the units, macros last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

# wires from the technology instead of the library's wire load model
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set_dont_use $::env(DONT_USE)

# registers keep their names and polarity so that equivalence pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

synthesize -stages $out/stages
report_results
write_netlist -noattr $out/synth.v

set report [open $out/synth_cells.rpt w]
puts $report [report_cell_usage]
close $report

source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC)
check_constraints

# outline from the synthesized area
source $results/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source $::env(FLOW_DIR)/scan_swap.tcl

save_stage 1_floorplan

source $::env(FLOW_DIR)/common.tcl
read_def $::env(STEPPING_DEF)
write_verilog $::env(STEPPING_NETLIST)

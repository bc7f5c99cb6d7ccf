# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock network
# the modem's top reads this bound as the block's clock slew, and the tree is built to it at the slow corner
set_max_transition -clock_path 0.15 [all_clocks]

# mode
# shift: scan_en opens the AXI clock gate and selects the scan data of every flop
set_case_analysis 1 [get_ports scan_en]
# shift: the reset synchronizers are bypassed by their pins
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port on the shift clock
set data_inputs [get_ports {axi_phase est_valid est_data* est_subband* est_pilot est_row* dec_ready s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready bist_start scan_in*}]
set_input_delay {*}$core -max 10.0 $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# resets
# with the synchronizers bypassed the reset pins reach the clear pins directly and are held inactive while shifting;
# they stay asynchronous, bounded to one core period
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# a reset pin has no hold relation to the clock: the bound above replaces it
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

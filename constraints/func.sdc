# clk
create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# axi_clk
# the gate passes the clk pulse after each cycle in which axi_phase is high, every other rising edge of clk;
# its cell has only the CLK to GCLK arc, so the latency follows the tree and not the enable
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins {clock_div.gate.icg/GCLK}]
set_clock_uncertainty -setup 0.44 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# clock network
# the modem's top reads this bound as the block's clock slew, and the tree is built to it at the slow corner
set_max_transition -clock_path 0.15 [all_clocks]

# mode
# no scan shift in functional mode, so the AXI clock gate follows axi_phase
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use in functional mode, not bypassed by their pins
set_case_analysis 0 [get_ports test_mode]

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
set axi [at_mean_arrival axi_clk]

# estimator, west
set est_inputs [get_ports {est_valid est_data* est_subband* est_pilot est_row*}]
set_input_delay {*}$core -max 3.3 $est_inputs
set_input_delay {*}$core -min 0.0 $est_inputs
set_output_delay {*}$core -max 3.3 [get_ports est_ready]
set_output_delay {*}$core -min 0.0 [get_ports est_ready]

# decisions, east
set_input_delay {*}$core -max 2.9 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_subband* dec_mode* dec_link_mode* dec_sinr*}]
set_output_delay {*}$core -max 2.9 $dec_outputs
set_output_delay {*}$core -min 0.0 $dec_outputs

# AXI4-Lite, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set_input_delay {*}$axi -max 6.5 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$axi -max 5.8 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# clock control, memory test and scan data, south
set south_inputs [get_ports {axi_phase bist_start scan_in*}]
set_input_delay {*}$core -max 3.3 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set south_outputs [get_ports {bist_done bist_fail scan_out*}]
set_output_delay {*}$core -max 2.9 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# resets
# both resets assert asynchronously and release through their synchronizers, so the pins carry no input delay;
# their paths to the clear pins and the first synchronizer stages are bounded to one core period instead
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# a reset pin has no hold relation to the clock: the bound above replaces it
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

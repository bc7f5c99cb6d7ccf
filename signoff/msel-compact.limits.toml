# Spatial mode selector, compact-outline derivative, base revision: the specification's limits for msel-compact.
# Function, clocks, ports, supply and layers as msel; only the outline differs.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells

[timing]
max_delay_ns = 7.2727          # asynchronous reset inputs: one core period

# divided AXI4-Lite clock, functional mode only
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.44]

# core clock, 137.5 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# estimator, west
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# decisions, east
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite, north
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 20

# other core-clock ports: axi_phase, bist_*
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# throughput: cycles for one complete pass over the 64 subbands; trial synthesis set LANES = 1
[[goal]]
figure = "bench_resolve_cycles"
max = 12800

# compact outline, both revisions: at most 2.70 mm2 of die, 14% under the first outline's 3.15 mm2
[[goal]]
figure = "die_area_um2"
max = 2700000

# thirteen 64x64 single-port and two 256x32 two-port macros
[[goal]]
figure = "macro_area_um2"
min = 848800
max = 849000

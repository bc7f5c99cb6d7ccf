include = ["signoff/msel.limits.toml", "signoff/msel-rate.feeds.toml"]
name = "msel-rate-linkflag"
design = "$src/design.json"

# The rate revision with the link-mode-changed flag, by metal only on release 1.1's rate layout in $start.
# $src holds the patched sources and their synthesis, $build the patched layout.
[vars]
build = "build/msel-rate-linkflag"
src = "build/msel-rate-linkflag"
start = "build/msel-rate/eco"

[files]
synth = "$src/synth/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
# The layers that sign-off compares with the start: every mask from Via3 up. The change keeps the wires of the
# nets that it touches and routes only the new branches, on Metal1 to Metal3 with Via1 and Via2.
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the flag is built from spare cells and new wires on the five lowest wiring masks, so that the stepping holds every cell, fill included, and the eight masks from Via3 up"

# standard cells over the core less the macros, at most the 54% that the base outline allows the rate revision
[[goal]]
figure = "cell_utilization_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
max = 54

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are ignored by the register interface"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register field lies in the top byte of the base register map"

# test mode bypasses both reset synchronizers by their pins
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the resets stay inactive while scan shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and chains are stitched by placement"

# one pin order for both revisions
[[rebuilt]]
committed = "doc/msel_pins.csv"
built = "$build/views/msel_pins.csv"

# spare cells of the stepping, used and free, written by make spare-list with the change's record
[[rebuilt]]
committed = "doc/spare_cells_rate_linkflag.csv"
built = "$build/spare_cells.csv"

include = ["signoff/msel.limits.toml", "signoff/msel-rate.feeds.toml"]
name = "msel-rate"
design = "$rate/design.json"

# The rate layout is judged in its own build folder, another one with -D build=FOLDER. Its sources are the
# patched copy in $rate, and it keeps the pins and outline of the signed-off base layout in $base.
[vars]
build = "build/msel-rate"
rate = "build/msel-rate"
base = "build/msel/eco"

[files]
synth = "$build/synth/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the rate revision shares the base revision's outline, pins and macro placement, so that the modem top takes either stepping"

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

# spare cells of the layout, written by make spare-list (flow/spare_list.py), one list for both revisions
[[rebuilt]]
committed = "doc/spare_cells.csv"
built = "$build/spare_cells.csv"

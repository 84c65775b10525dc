include = "signoff/pre_top.limits.toml"
design = "design.json"

[files]
synth = "build/pre_top/synth/synth.v"
def = "build/pre_top/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/pre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pre_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the placed tile's views until the tile is routed
[[macro]]
name = "qr_tile"
lef = "build/qr_tile/views/qr_tile.lef"
lib = { slow = "build/qr_tile/views/qr_tile_SS.lib", typical = "build/qr_tile/views/qr_tile_TT.lib", fast = "build/qr_tile/views/qr_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's chains after the first placement"

# the ports that the locked limits leave open, at the budgets of the constraints chapter
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

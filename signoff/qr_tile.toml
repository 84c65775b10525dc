include = "signoff/qr_tile.limits.toml"
design = "designs/qr_tile.json"

[files]
# the netlist after the first placement, which the flow gives its spare islands (layout chapter,
# section Spare cells); equivalence pairs their flops with it
synth = "build/qr_tile/3_global_place.v"
def = "build/qr_tile/8_eco.def"
gds = "build/qr_tile/8_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/qr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qr_tile_shift.sdc"]

# the testbench drives the whole engine, whose SRAMs need the project's model
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first placement, and orders them again on the clock tree"

# port budgets of the tile, derived from the top's broadcast, row-feed and stall paths in the
# constraints chapter; every port is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rf_*", "bc_*", "stall_in", "tile_id*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["po_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the low tag bits carry the row and column that the schedule already knows; only the tile's
# assertions read them, to check that the stream and the static schedule agree
[[allow]]
what = "unread_input"
names = ["bc_tag[0]", "bc_tag[1]", "bc_tag[2]", "bc_tag[3]", "bc_tag[4]", "bc_tag[5]", "bc_tag[6]", "bc_tag[7]", "bc_tag[8]", "rf_tag[0]", "rf_tag[1]", "rf_tag[2]", "rf_tag[3]"]
reason = "tag bits read only by the tile's assertions, which compare the stream with the static schedule"

# tile 0 alone, on its ports' recorded traffic in the edge run; every beat's tag is compared, which
# the engine's bench cannot see
[[extra_bench]]
top = "qr_tile_replay_tb"
files = ["tb/qr_tile_replay_tb.sv"]
plusargs = ["+vectors=tests/cases/tile_replay/edge_tile0.hex"]

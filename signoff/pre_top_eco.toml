# release 1.6: the counters and SCALED taken with DONE alone, a metal-only ECO on the routed top of
# release 1.5, which is release 1.4's with the SCALED interrupt and revision 2 by a metal-only ECO
include = ["signoff/pre_top.limits.toml", "signoff/pre_top.bumps.toml"]
design = "designs/pre_top_eco.json"

[files]
# the patched RTL, synthesized again, with the spare cells that the change leaves unused: equivalence
# leaves a spare flop undecided where the reference has none to pair it with
synth = "build/pre_top_eco/reference.v"
def = "build/pre_top_eco/10_count.def"
gds = "build/pre_top_eco/10_count.gds"

# the start is the routed top of release 1.5; the change is made on metal and vias alone
[frozen]
start = "build/pre_top_eco/9_irq.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/pre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pre_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the routed tile, as a hardened block
[[macro]]
name = "qr_tile"
lef = "build/qr_tile/views/qr_tile.lef"
gds = "build/qr_tile/8_eco.gds"
lib = { slow = "build/qr_tile/views/qr_tile_SS.lib", typical = "build/qr_tile/views/qr_tile_TT.lib", fast = "build/qr_tile/views/qr_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's chains after the first placement, and orders them again on the clock tree"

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

# crossings between the fabric clock and the core clock, as the specification's crossing section gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.core_reset_flag", "u_cdc.load_flag", "u_cdc.request", "u_cdc.run_flag"]
reason = "one-bit flags of the four-phase command handshake and of the core's state, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cdc.fabric_reset_flag"]
reason = "the fabric reset, registered in hclk, reaches the core only through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_reg_diag.value", "u_regs.u_nsb.value", "u_regs.u_mute.value", "u_regs.u_load_table.value", "u_regs.u_load_start.value", "u_regs.u_load_count.value", "u_cdc.request_load", "u_regs.g_headroom[*].u_headroom.value"]
reason = "configuration held in the register port while a command's request is pending; the core captures it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_seq.cnt_solve", "u_seq.cnt_row", "u_seq.cnt_reproj", "u_power.run_scaled"]
reason = "cycle counters and the run's scaled ports, held by the core once it acknowledges; the register port captures them through a clock gate enabled with DONE, which the synchronized acknowledge gives"

# the run's any-port-scaled flag, on a spare flop of the sequencer's island
[[crossing]]
scheme = "qualified"
from = ["spare_sequencer_sdfh_1"]
reason = "held by the core with the run's scaled ports once it acknowledges; the register port takes it into IRQ_STATUS only with DONE, which the synchronized acknowledge gives"

# the register port takes single transfers of a word and never stalls or errs on a burst or a
# protection level, so the AHB-Lite signals that describe these are not read
[[allow]]
what = "unread_input"
names = ["ahb_hmastlock", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a register slave with single, zero-wait transfers does not need; HTRANS[1] alone tells an active transfer from IDLE and BUSY"

# the change's own targets, from the ECO plan (runs record "The counters' capture ECO"): no cell of the
# start is added, removed, moved or resized, and only the nets whose connections change are routed;
# 6 nets change their pins, the spare's tie net among them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

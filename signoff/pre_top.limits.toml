# Engine top level: the specification's limits. The eight QR tiles are hardened blocks with their own limits.
kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% per rail; each tile keeps 0.75%

[routing]
top_layer = "M7"                   # signals up to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 2.5 }   # each SRAM is taken at 2.5 mW

# core clock in functional mode: 1.0 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock (AHB-Lite), 500 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# weight-load stream: the beam-weight manager is across the die
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# weight output stream: the beamforming datapath is adjacent
[[timing.port]]
name = ["wo_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AHB-Lite register port and its interrupt, on hclk
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_row_interval"      # cycles between direction rows entering the array
max = 64

[[goal]]
figure = "bench_solve_cycles"      # the longest of the sustained workload's solves
max = 3500

[[goal]]
figure = "bench_full_reproj_cycles"  # one full re-projection, 32 subbands and both polarizations
max = 230000

# outline: the 2:1 bounding box of three tiles of at most 83.3 um, two channels and the core
# margins (about 562 by 281 um)
[[goal]]
figure = "die_area_um2"
max = 158000

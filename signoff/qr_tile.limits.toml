# QR tile: the specification's limits for the hardened tile (eight copies in the engine).
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 0.75                 # the tile's share of the 3% per rail; the top's grid takes the other 2.25%

[routing]
top_layer = "M6"                   # tiles are routed on M1 to M6
top_supply_layer = "M6"            # M7 and above belong to the top

# core clock in functional mode: 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline: a square of at most 83.3 um a side, from 60% starting utilization counted on the cells
# that enter placement (scan flops and taps included)
[[goal]]
figure = "die_area_um2"
max = 6950

# floorplan
set core_utilization 0.60
set die_step 1.08
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins on the north and east edges, in the half of each next to the north-east corner
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edges {top right}
set pin_edge_share 0.5

# power grid
set power_pin_layer M6

# scan: 24 chains of at most 250 flops, all on clk
set scan_chains {clk {0 23}}
set scan_max_length 250
set scan_not_last {*stage1*}

# placement
# growth of the placed cell area from global placement to the ECO stage in release 1.1, and the final fill
# that then routed clean; the density follows from them (layout chapter)
set place_growth 0.065
set place_final_fill 0.68
set routing_layers M2-M6
set setup_margin 40
set clock_routing_layers M4-M6

set macro_views {}

# clock tree: LVT buffers, hold repaired at the fast corner; the setup margin covers what the tile
# loses in flat timing under the top's tree (27.5 ps); the hold margin keeps the 5 ps that the top keeps
# at sign-off, and 5 ps for a loss in flat timing, of which none was seen at FF under the top's tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 30
set cts_max_skew 30
set cts_options {}
set hold_margin 10
set timing_corners {SS FF}

# the chains are ordered again on the built tree, leaf by leaf; a link may run into a clock up to this
# much later at FF, which still leaves a register-to-register shift path its hold margin
set scan_order_skew 6

# routing and finish
set route_adjustment 0.25

# no data routing rule and no repair under the coupling bound
set data_rule_length 0
set coupling_repair_rounds 0

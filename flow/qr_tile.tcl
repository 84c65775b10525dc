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

# spare islands, one by each unit on its clock; every island holds the cells of a small register
# change (layout chapter, section Spare cells), 0.5% of the placed cells in all
set spare_islands {
  control  u_control.*  clk
  boundary u_boundary.* clk
  rotator  u_rotator.*  clk
}
set spare_mix {
  SDFHx1_ASAP7_75t_R 4
  ICGx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 8
  NOR2x1_ASAP7_75t_R 6
  INVx1_ASAP7_75t_R 8
  AO22x1_ASAP7_75t_R 4
  AOI21x1_ASAP7_75t_R 3
  OAI21x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 4
}
set spare_reach 12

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
# loses in flat timing under the top's tree (27.5 ps); the hold margin is the 10 ps of release 1.3 (5 ps
# that the top keeps at sign-off, 5 ps for a loss in flat timing) and 6 ps more, since under the coupling
# bound the tile's input paths lost up to 12.8 ps of hold (runs record "Timing with coupling")
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 30
set cts_max_skew 30
set cts_options {}
set hold_margin 16
set timing_corners {SS FF}

# the chains are ordered again on the built tree, leaf by leaf; a link may run into a clock up to this
# much later at FF, which still leaves a register-to-register shift path its hold margin
set scan_order_skew 6

# routing and finish
set route_adjustment 0.25

# clock routing rule: nets above the leaves at twice the spacing on the clock layers, at the layers' own
# width, and the leaves on the default rule (layout chapter, section Clock routing rule)
set clock_rule_width 1
set clock_rule_spacing 2
set clock_leaf_rule default

# no data routing rule and no repair under the coupling bound
set data_rule_length 0
set coupling_repair_rounds 0

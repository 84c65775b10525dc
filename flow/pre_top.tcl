set tile_views $::env(TILE_VIEWS)
set sram_lib $platform/lib/NLDM/fakeram_256x128.lib
# the top's own shift views take the tile's
set tile_lib [expr {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift" ? "qr_tile_shift" : "qr_tile"}]
set macro_views [list \
  [dict create lef $platform/lef/fakeram_256x128.lef lib_SS $sram_lib lib_TT $sram_lib lib_FF $stage_dir/views/fakeram_256x128_FF.lib] \
  [dict create lef $tile_views/qr_tile.lef lib_SS $tile_views/${tile_lib}_SS.lib lib_TT $tile_views/${tile_lib}_TT.lib lib_FF $tile_views/${tile_lib}_FF.lib]]

# floorplan: a 2:1 box less its north-east quarter, with H = 3A + 2 channels + 2 margins;
# channels and margins are whole rows and whole sites (0.27 um and 0.054 um); the corners then go onto
# the grid of the tiles' pin tracks (2.16 um in y), which leaves the channels between 9.72 and 10.8 um
set row_channels {10.8 10.8}
set column_channels {10.8 10.8}
set margin 4.32
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08

# tiles in the west square, by grid slot {column row} and orientation, with the pin corner toward the hub
set tile_slots {
  u_tile_0 {0 0 R0}
  u_tile_1 {1 0 R0}
  u_tile_2 {2 0 MY}
  u_tile_3 {2 1 MY}
  u_tile_4 {2 2 R180}
  u_tile_5 {1 2 MX}
  u_tile_6 {0 2 MX}
  u_tile_7 {0 1 R0}
}

# the channel between the tiles in these two slots leads from the middle slot into the arm; it is kept
# free of cells for the buses that run through it
set wire_channel {{2 0} {2 1}}

# SRAMs in the south-east arm, in pairs whose pins face a 16 um gap, tops along the notch edge
set sram_pairs {{0 1} {2 3} {4 5} {6 7} {8 9}}
set sram_gap 16.2

# pairs packed east, halo to halo, so that the hub's wires into the arm turn south through a corridor
# west of the first SRAM (8.8 um) rather than a 4 um strip
set sram_corridor 8.6

# pins by edge; an edge with a range is limited to it, in um from the die's lower left corner
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}

# power grid
set mesh_width 1.6
set mesh_pitch 20.0

# scan: 40 chains on clk and 8 on hclk, of at most 250 flops, after the tiles' 192
set scan_chains {clk {192 231} hclk {232 239}}
set tile_chains 24
set scan_max_length 250
set scan_not_last {*stage1*}

# spare islands, one by each unit on its clock; every island holds the cells of a small register
# change (layout chapter, section Spare cells), 1% of the placed cells in all
set spare_islands {
  registers  u_regs.*     hclk
  crossing   u_cdc.*      clk
  sequencer  u_seq.*      clk
  feeder     u_hub.*      clk
  target     u_rowbuild.* clk
  rebalancer u_power.*    clk
  output     u_out.*      clk
}
set spare_mix {
  SDFHx1_ASAP7_75t_R 6
  ICGx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 10
  NOR2x1_ASAP7_75t_R 8
  INVx1_ASAP7_75t_R 10
  AO22x1_ASAP7_75t_R 6
  AOI21x1_ASAP7_75t_R 4
  OAI21x1_ASAP7_75t_R 4
  AOI22x1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 6
}
set spare_reach 30

# islands keep out of the channels between the tiles, whose tracks lead to the tiles' pins, and out of
# the SRAMs' halos
set spare_clearance {qr_tile 11.88 fakeram_256x128 1.08}

# the revision byte's tie pairs, kept side by side by the ID register's read multiplexer
set revision_ties {^u_regs\.g_revision\[([0-9]+)\]\.u_bit\.u_(high|low)$}
set revision_bits 8

# placement
# growth of the placed cell area from global placement to the ECO stage in release 1.1; the tile's final
# fill bounds a bin here too (layout chapter)
set place_growth 0.15
set place_final_fill 0.68
set routing_layers M2-M7
set clock_routing_layers M4-M7
set setup_margin 0

# clock tree: a root buffer in the middle slot; the SRAMs' clock pins are sinks of the register tree,
# balanced with the registers; sinks' slew held under 40 ps at SS so that routing keeps it under the
# 60 ps limit at TT; hold repaired at the fast corner with the margin of the constraints chapter
set cts_before top_clock_before.tcl
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 30
set cts_max_skew 30
set cts_options {-max_sink_slew 40}
set hold_margin 16
set timing_corners {SS FF}

# the chains are ordered again on the built tree, leaf by leaf; a link may run into a clock up to this
# much later at FF, which still leaves a register-to-register shift path its hold margin
set scan_order_skew 6

# routing
# the top's cells are few and far between, so the detailed router needs a smaller share of each
# layer kept back than in the tile; the share held back only pushed the channel's wires into detours
set route_adjustment 0.15

# clock routing rule: nets above the leaves at twice the spacing on the clock layers, at the layers' own
# width, and the leaves on the default rule (layout chapter, section Clock routing rule)
set clock_rule_width 1
set clock_rule_spacing 2
set clock_leaf_rule default

# data routing rule: nets whose pins span more than 80 um, and the input ports' nets, at twice the
# spacing on M4 to M7 (runs/coupling.rst)
set data_rule_length 80
set data_rule_spacing 2
set data_rule_layers {M4 M5 M6 M7}

# repair in the ECO stage under the coupling bound, in rounds to these margins (runs/coupling.rst)
set coupling_repair_rounds 2
set coupling_setup_margin 0
set coupling_hold_margin 0
# fewer than 2,000 hold buffers at the top, with 50 in hand
set coupling_hold_buffer_limit 1950

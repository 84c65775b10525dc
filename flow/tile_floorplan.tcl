source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
run_hook 1_floorplan

# square die for the synthesized area at the starting utilization
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_side [expr {sqrt($cell_area / $core_utilization)}]
set die_side [expr {ceil(($core_side + 2 * $core_margin) / $die_step) * $die_step}]
set core_high [expr {$die_side - $core_margin}]
puts [format "floorplan: cell area %.1f um2, die %.3f um square" $cell_area $die_side]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_high $core_high] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# signal pins near one corner, so that a mirrored copy faces the hub
set far_part [expr {$die_side * (1.0 - $pin_edge_share)}]
set excluded {}
foreach edge {top bottom left right} {
  if {$edge ni $pin_edges} {
    lappend excluded -exclude $edge:*
  } else {
    lappend excluded -exclude $edge:0-[format %.3f $far_part]
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks {*}$excluded

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $flow_dir/scan_swap.tcl

save_stage 1_floorplan

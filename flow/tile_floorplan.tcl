source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
run_hook 1_floorplan

# scan flops in place of the plain ones, since those are what placement gets
source $flow_dir/scan_swap.tcl
source $flow_dir/spares.tcl

# square die: the smallest whole step at which the cells that enter placement, spares and taps
# included, fill no more than the starting utilization of the core
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}
set logic_area [cell_area]
set die_side [expr {ceil((sqrt($logic_area / $core_utilization) + 2 * $core_margin) / $die_step) * $die_step}]
while 1 {
  set core_high [expr {$die_side - $core_margin}]
  initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin $core_high $core_high] \
    -site asap7sc7p5t
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
  set core [$block getCoreArea]
  set utilization [expr {[cell_area] / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
  if {$utilization <= $core_utilization} break
  tapcell_ripup
  set die_side [expr {$die_side + $die_step}]
}
puts [format "floorplan: cells %.1f um2 with scan flops and spares, %.1f um2 with taps, die %.3f um square, %.2f%% of the core" \
  $logic_area [cell_area] $die_side [expr {100 * $utilization}]]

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

save_stage 1_floorplan

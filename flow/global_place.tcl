source [file dirname [info script]]/common.tcl

read_stage 2_power_grid
run_hook 3_global_place
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# target density: a bin filled to it reaches the final fill that routed clean in release 1.1 once the
# level's tree, repair and hold buffers are in; never below the whole core's fill at the end, so that
# a level whose cells grow or shrink still places (layout chapter, section Placement density)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set movable_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set start_fill [expr {$movable_area / ($row_area - $fixed_area)}]
set place_density [expr {max($start_fill * (1 + $place_growth), $place_final_fill / (1 + $place_growth))}]
puts [format "placement: %.1f um2 of cells fill %.2f%% of the free rows, growth %.1f%%, target density %.4f" \
  $movable_area [expr {100 * $start_fill}] [expr {100 * $place_growth}] $place_density]

# a first placement for the chains, then a timed one with them
global_placement -density $place_density
source $flow_dir/spare_place.tcl
source $flow_dir/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density

# constraints must cover every endpoint
estimate_parasitics -placement
set report $stage_dir/logs/3_global_place_constraints.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set found [string trim [read [set file [open $report]]]][close $file]
require {$found eq ""} "constraint gaps, see $report"

# supplies joined and macros legal
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_macros

save_stage 3_global_place
# the first netlist with the spare islands: sign-off compares the routed netlist with it
write_verilog -remove_cells [list $tap_cell] $stage_dir/3_global_place.v

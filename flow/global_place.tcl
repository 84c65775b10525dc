source [file dirname [info script]]/common.tcl

read_stage 2_power_grid
run_hook 3_global_place
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# a first placement for the chains, then a timed one with them
global_placement -density $place_density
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
write_verilog $stage_dir/3_global_place.v

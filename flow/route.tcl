source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_stage 5_cts $timing_corners
run_hook 6_route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer M5

# global route, with a share of each layer kept back for the detailed router
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file $stage_dir/logs/6_congestion.rpt

# repair on the routes' parasitics, with a tenth of each slew limit in hand since a routed net of the top
# came out 1% over the limit at sign-off; scan_en free again for the shift paths' hold
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/logs/6_congestion_repaired.rpt
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/6_global_route_paths.rpt
save_stage 6_1_global_route

# detailed route; the kit's technology LEF has no antenna rules, so there is nothing to check or cure
detailed_route -output_drc $stage_dir/logs/6_route_drc.rpt -verbose 1
run_hook 6_detail_route

save_stage 6_route

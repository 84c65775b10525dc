source [file dirname [info script]]/common.tcl

read_stage 4_place $timing_corners
run_hook 5_cts
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# the platform's clock wire estimate is for M1-like wires; the tree runs on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# level specifics ahead of the tree: the top's root and its SRAM clock pins
if {[info exists cts_before]} {
  source $flow_dir/$cts_before
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew {*}$cts_options

if {[info exists cts_after]} {
  source $flow_dir/$cts_after
}
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
spare_gates_open

# scan_en is left free here so that the chains' shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source $flow_dir/scan_order.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
set_case_analysis 0 [get_ports scan_en]

check_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/5_cts_hold.rpt

save_stage 5_cts

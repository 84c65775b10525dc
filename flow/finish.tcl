source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_stage 6_route $timing_corners
run_hook 7_finish

# fillers and decaps, then every supply pin on its net
filler_placement $fill_cells
global_connect
check_placement

# parasitics of the routed layout
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/7_final.spef
read_spef $stage_dir/7_final.spef
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/7_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/7_final_limits.rpt

save_stage 7_final
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/7_final.v
write_sdc $stage_dir/7_final.sdc

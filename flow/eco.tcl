source [file dirname [info script]]/common.tcl

# the last misses are mended on the routed, extracted database; fillers make way first
set ::clock_tree_built 1
read_stage 7_final $timing_corners
set_extraction_rules_file $platform/rcx_patterns.rules
read_spef $stage_dir/7_final.spef
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
remove_fillers

# scan_en free, as in the earlier repairs, so that shift paths keep their hold
unset_case_analysis [get_ports scan_en]
run_hook 8_eco
set_case_analysis 0 [get_ports scan_en]

filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/8_eco.spef
read_spef $stage_dir/8_eco.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/8_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/8_eco_limits.rpt

save_stage 8_eco
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/8_eco.v

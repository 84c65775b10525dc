source [file dirname [info script]]/common.tcl

read_stage 3_global_place
run_hook 4_place
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# port buffers, then slew, load and fanout; the port buffers are kept, since a setup repair once took
# the buffer off an input port and left the port driving logic
buffer_ports
set_dont_touch [get_cells {input* output*}]

# scan_en reaches every scan flop and clock gate; repair skips a net held by case analysis, so the
# hold is lifted while it gets its buffer tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect

check_placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/logs/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/logs/4_place_limits.rpt

save_stage 4_place

# the router's own repairs on extracted parasitics, to the top's margins, as in the ECO stage
repair_routed_timing -skip_antennas -setup_margin $::eco_setup_margin -hold_margin [expr {max(5, $::hold_margin)}] -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact]
check_run {placement routed route_violations clocked limits}

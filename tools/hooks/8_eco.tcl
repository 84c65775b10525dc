# the router's own repair on extracted parasitics: it sizes and buffers, reroutes what it touched,
# extracts again and takes back a round that loses; the kit has no antenna rules to repair
repair_routed_timing -skip_antennas -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
check_run {placement routed route_violations clocked limits}

# the router's own repairs on extracted parasitics. At the top the clock tree comes first: routing
# detours in the hub's crowded rows left a few leaf sinks at 86 ps of slew at TT (limit 60), so its routed
# leaves are evened out with 40 ps of slew at SS in view. Then data paths are sized and buffered
# to the level's margins (5 ps at least), what was touched is rerouted and extracted again, and a
# round that loses is taken back; the kit has no antenna rules to repair
if {$::design eq "pre_top"} {
  repair_clock_tree -max_slew 40 -judge_by skew -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact]
}
repair_routed_timing -skip_antennas -setup_margin [expr {max(5, $::setup_margin)}] -hold_margin [expr {max(5, $::hold_margin)}] -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact]
check_run {placement routed route_violations clocked limits}

# before the clock tree the ideal clock net fails pulse-width checks, so the run ends on these alone
check_run {placement power_grid timed}

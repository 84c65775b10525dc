# the finished layout is kept with its timing misses, which sign-off reports at every corner
check_run {placement routed route_violations clocked limits}

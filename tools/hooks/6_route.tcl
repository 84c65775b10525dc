# a first pass keeps its routed database even where setup misses on global-route estimates: timing is
# judged on the extracted layout at the finish stage and by sign-off, and mended by the ECO stage
check_run {placement routed route_violations clocked hold limits}

# a first pass keeps its routed database even where timing or slew misses on global-route estimates:
# they are judged on the extracted layout by sign-off, and mended by the ECO stage
check_run {placement routed route_violations clocked}

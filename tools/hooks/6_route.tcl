# hold repair pads only the ends that miss the margin: by default it also pads ends that meet it
# narrowly, up to about 12 ps, which at the top came to over a thousand buffers a stage
set ::hold_repair_args {-hold_missed_only}

# a first pass keeps its routed database even where timing or slew misses on global-route estimates:
# they are judged on the extracted layout by sign-off, and mended by the ECO stage
check_run {placement routed route_violations clocked}

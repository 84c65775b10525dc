# hold repair pads only the ends that miss the margin: by default it also pads ends that meet it
# narrowly, up to about 12 ps, which at the top came to over a thousand buffers a stage
set ::hold_repair_args {-hold_missed_only}

name,figure,value
pre_top,bench_full_reproj_cycles,219720
pre_top,bench_row_interval,64
pre_top,bench_solve_cycles,3426
pre_top,cell_area_um2,7145.03
pre_top,core_area_um2,154679
pre_top,die_area_um2,156487
pre_top,excepted_endpoints,4776
pre_top,exceptions,10
pre_top,hold_slack_ns,0.015116
pre_top,max_delays_ns,11
pre_top,period_ns,1
pre_top,power_mw,89.584
pre_top,setup_slack_ns,0.027364
pre_top,synth_cells,40733
pre_top,timed_endpoints,45028
pre_top,wire_length_um,770356
pre_top_eco,bench_full_reproj_cycles,219720
pre_top_eco,bench_row_interval,64
pre_top_eco,bench_solve_cycles,3426
pre_top_eco,cell_area_um2,7145.03
pre_top_eco,core_area_um2,154679
pre_top_eco,die_area_um2,156487
pre_top_eco,excepted_endpoints,4784
pre_top_eco,exceptions,10
pre_top_eco,hold_slack_ns,0.015116
pre_top_eco,max_delays_ns,11
pre_top_eco,period_ns,1
pre_top_eco,power_mw,89.5843
pre_top_eco,setup_slack_ns,0.027364
pre_top_eco,synth_cells,33869
pre_top_eco,timed_endpoints,45034
pre_top_eco,wire_length_um,771011
qr_tile,bench_row_interval,64
qr_tile,bench_solve_cycles,3426
qr_tile,cell_area_um2,4154.92
qr_tile,core_area_um2,6561
qr_tile,die_area_um2,6915.59
qr_tile,excepted_endpoints,0
qr_tile,exceptions,2
qr_tile,hold_slack_ns,0.015402
qr_tile,period_ns,1
qr_tile,power_mw,3.73443
qr_tile,setup_slack_ns,0.069327
qr_tile,synth_cells,25936
qr_tile,timed_endpoints,18022
qr_tile,wire_length_um,149701

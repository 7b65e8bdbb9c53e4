name,figure,value
lsu,bench_alu_per_cycle,8
lsu,bench_bank_per_cycle,16
lsu,bench_beat_per_cycle,1
lsu,bench_cycles,3038
lsu,bench_mac_per_cycle,8
lsu,bench_window_end_ns,2461.97
lsu,bench_window_start_ns,2274.47
lsu,cell_area_um2,4912.12
lsu,core_area_um2,9883.49
lsu,die_area_um2,10387.1
lsu,excepted_endpoints,0
lsu,exceptions,2
lsu,hold_slack_ns,-0.1594
lsu,period_ns,1.25
lsu,power_mw,26.5413
lsu,setup_slack_ns,-0.016264
lsu,synth_cells,22977
lsu,timed_endpoints,26640
lsu,wire_length_um,172440

name,figure,value
array,bench_alu_per_cycle,8
array,bench_bank_per_cycle,16
array,bench_beat_per_cycle,1
array,bench_cycles,3038
array,bench_mac_per_cycle,8
array,bench_window_end_ns,2461.97
array,bench_window_start_ns,2274.47
array,cell_area_um2,2370.01
array,core_area_um2,101573
array,die_area_um2,101723
array,excepted_endpoints,0
array,exceptions,2
array,hold_slack_ns,0.008918
array,period_ns,1.25
array,power_mw,113.852
array,setup_slack_ns,0.0237
array,synth_cells,12923
array,timed_endpoints,16630
array,wire_length_um,258889
array_eco,bench_alu_per_cycle,8
array_eco,bench_bank_per_cycle,16
array_eco,bench_beat_per_cycle,1
array_eco,bench_cycles,3078
array_eco,bench_mac_per_cycle,8
array_eco,bench_window_end_ns,2486.97
array_eco,bench_window_start_ns,2299.47
array_eco,cell_area_um2,2392.87
array_eco,core_area_um2,101573
array_eco,die_area_um2,101723
array_eco,excepted_endpoints,0
array_eco,exceptions,2
array_eco,hold_slack_ns,0.008918
array_eco,period_ns,1.25
array_eco,power_mw,113.609
array_eco,setup_slack_ns,0.011892
array_eco,synth_cells,12886
array_eco,timed_endpoints,16734
array_eco,wire_length_um,262014
cluster,bench_alu_per_cycle,8
cluster,bench_bank_per_cycle,16
cluster,bench_beat_per_cycle,1
cluster,bench_cycles,3038
cluster,bench_mac_per_cycle,8
cluster,bench_window_end_ns,2461.97
cluster,bench_window_start_ns,2274.47
cluster,cell_area_um2,4096.51
cluster,core_area_um2,13298.3
cluster,die_area_um2,13808.5
cluster,excepted_endpoints,0
cluster,exceptions,2
cluster,hold_slack_ns,0.005904
cluster,period_ns,1.25
cluster,power_mw,17.768
cluster,setup_slack_ns,0.040056
cluster,synth_cells,26915
cluster,timed_endpoints,18186
cluster,wire_length_um,206964
lsu,bench_alu_per_cycle,8
lsu,bench_bank_per_cycle,16
lsu,bench_beat_per_cycle,1
lsu,bench_cycles,3038
lsu,bench_mac_per_cycle,8
lsu,bench_window_end_ns,2461.97
lsu,bench_window_start_ns,2274.47
lsu,cell_area_um2,4547.4
lsu,core_area_um2,10895.1
lsu,die_area_um2,11419.5
lsu,excepted_endpoints,0
lsu,exceptions,2
lsu,hold_slack_ns,0.009611
lsu,period_ns,1.25
lsu,power_mw,27.1385
lsu,setup_slack_ns,0.004428
lsu,synth_cells,23000
lsu,timed_endpoints,27024
lsu,wire_length_um,174808
lsu_eco,bench_alu_per_cycle,8
lsu_eco,bench_bank_per_cycle,16
lsu_eco,bench_beat_per_cycle,1
lsu_eco,bench_cycles,3078
lsu_eco,bench_mac_per_cycle,8
lsu_eco,bench_window_end_ns,2486.97
lsu_eco,bench_window_start_ns,2299.47
lsu_eco,cell_area_um2,4554.46
lsu_eco,core_area_um2,10895.1
lsu_eco,die_area_um2,11419.5
lsu_eco,excepted_endpoints,0
lsu_eco,exceptions,2
lsu_eco,hold_slack_ns,0.009603
lsu_eco,period_ns,1.25
lsu_eco,power_mw,26.8637
lsu_eco,setup_slack_ns,0.005057
lsu_eco,synth_cells,23023
lsu_eco,timed_endpoints,27040
lsu_eco,wire_length_um,175198

name,figure,value
kf_block,bench_candidate_interval,14.81
kf_block,bench_latency_cycles,361
kf_block,bench_steady_end_ns,8260
kf_block,bench_steady_start_ns,6040.2
kf_block,cell_area_um2,1233.05
kf_block,core_area_um2,243195
kf_block,die_area_um2,247844
kf_block,excepted_endpoints,652
kf_block,exceptions,10
kf_block,hold_slack_ns,0.01037
kf_block,max_delays_ns,0.943
kf_block,period_ns,0.943
kf_block,power_mw,211.889
kf_block,setup_slack_ns,0.060077
kf_block,synth_cells,5045
kf_block,timed_endpoints,9856
kf_block,wire_length_um,137886
kf_tile,bench_latency_cycles,287
kf_tile,cell_area_um2,7120.42
kf_tile,core_area_um2,11170.2
kf_tile,die_area_um2,11660.5
kf_tile,excepted_endpoints,0
kf_tile,exceptions,2
kf_tile,hold_slack_ns,0.009802
kf_tile,period_ns,0.943
kf_tile,power_mw,10.7045
kf_tile,setup_slack_ns,0.002067
kf_tile,synth_cells,43586
kf_tile,timed_endpoints,24228
kf_tile,wire_length_um,271683

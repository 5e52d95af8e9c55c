name,figure,value
kf_tile,bench_latency_cycles,287
kf_tile,cell_area_um2,7124.6
kf_tile,core_area_um2,11170.2
kf_tile,die_area_um2,11660.5
kf_tile,excepted_endpoints,0
kf_tile,exceptions,2
kf_tile,hold_slack_ns,0.009068
kf_tile,period_ns,0.943
kf_tile,power_mw,10.2231
kf_tile,setup_slack_ns,0.007187
kf_tile,synth_cells,43586
kf_tile,timed_endpoints,24228
kf_tile,wire_length_um,271793

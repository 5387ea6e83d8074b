name,figure,value
glc,bench_decode_cycles,8
glc,bench_decode_hold_cycles,8
glc,bench_encoded_hit_latency_cycles,28
glc,bench_hit_latency_cycles,6
glc,bench_hit_latency_decode_cycles,18
glc,bench_hit_triangles_per_kcycle,1000
glc,cell_area_um2,7726.26
glc,core_area_um2,41910.5
glc,die_area_um2,42884.7
glc,excepted_endpoints,641
glc,exceptions,14
glc,hold_slack_ns,0.008122
glc,max_delays_ns,0.943
glc,period_ns,0.943
glc,power_mw,68.9705
glc,setup_slack_ns,0.01458
glc,synth_cells,44215
glc,timed_endpoints,44515
glc,wire_length_um,569068

name,figure,value
glc,bench_decode_cycles,8
glc,bench_hit_latency_cycles,6
glc,bench_hit_latency_decode_cycles,18
glc,bench_hit_triangles_per_kcycle,1000
glc,cell_area_um2,7678.45
glc,core_area_um2,41910.5
glc,die_area_um2,42884.7
glc,excepted_endpoints,623
glc,exceptions,13
glc,hold_slack_ns,-0.043638
glc,max_delays_ns,0.943
glc,period_ns,0.943
glc,power_mw,85.6909
glc,setup_slack_ns,-3.71098
glc,synth_cells,43221
glc,timed_endpoints,42425
glc,wire_length_um,559415

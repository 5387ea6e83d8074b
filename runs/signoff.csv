name,figure,value
glc,bench_decode_cycles,8
glc,bench_decode_hold_cycles,8
glc,bench_encoded_hit_latency_cycles,28
glc,bench_hit_latency_cycles,6
glc,bench_hit_latency_decode_cycles,18
glc,bench_hit_triangles_per_kcycle,1000
glc,cell_area_um2,7677.61
glc,core_area_um2,41910.5
glc,die_area_um2,42884.7
glc,excepted_endpoints,641
glc,exceptions,14
glc,hold_slack_ns,0.000623
glc,max_delays_ns,0.943
glc,period_ns,0.943
glc,power_mw,68.892
glc,setup_slack_ns,0.010095
glc,synth_cells,43746
glc,timed_endpoints,44399
glc,wire_length_um,570058
glc-eco-decode-hold,bench_decode_cycles,8
glc-eco-decode-hold,bench_decode_hold_cycles,8
glc-eco-decode-hold,bench_encoded_hit_latency_cycles,28
glc-eco-decode-hold,bench_hit_latency_cycles,6
glc-eco-decode-hold,bench_hit_latency_decode_cycles,18
glc-eco-decode-hold,bench_hit_triangles_per_kcycle,1000
glc-eco-decode-hold,cell_area_um2,7633.15
glc-eco-decode-hold,core_area_um2,41910.5
glc-eco-decode-hold,die_area_um2,42884.7
glc-eco-decode-hold,excepted_endpoints,641
glc-eco-decode-hold,exceptions,14
glc-eco-decode-hold,hold_slack_ns,0.008641
glc-eco-decode-hold,max_delays_ns,0.943
glc-eco-decode-hold,period_ns,0.943
glc-eco-decode-hold,power_mw,85.2126
glc-eco-decode-hold,setup_slack_ns,0.016725
glc-eco-decode-hold,synth_cells,43435
glc-eco-decode-hold,timed_endpoints,44269
glc-eco-decode-hold,wire_length_um,560209
glc-eco-trial,bench_decode_cycles,8
glc-eco-trial,bench_encoded_hit_latency_cycles,28
glc-eco-trial,bench_hit_latency_cycles,6
glc-eco-trial,bench_hit_latency_decode_cycles,18
glc-eco-trial,bench_hit_triangles_per_kcycle,1000
glc-eco-trial,cell_area_um2,7633.15
glc-eco-trial,core_area_um2,41910.5
glc-eco-trial,die_area_um2,42884.7
glc-eco-trial,excepted_endpoints,645
glc-eco-trial,exceptions,14
glc-eco-trial,hold_slack_ns,0.008641
glc-eco-trial,max_delays_ns,0.943
glc-eco-trial,period_ns,0.943
glc-eco-trial,power_mw,85.213
glc-eco-trial,setup_slack_ns,0.016726
glc-eco-trial,synth_cells,43624
glc-eco-trial,timed_endpoints,44273
glc-eco-trial,wire_length_um,560155

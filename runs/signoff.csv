name,figure,value
lampang_vec,bench_cycles,3805
lampang_vec,bench_ew_elems_per_kcycle,5153
lampang_vec,bench_gather_cpl_latency,21
lampang_vec,bench_gather_elems_per_kcycle,3496
lampang_vec,cell_area_um2,12693.9
lampang_vec,core_area_um2,53153.8
lampang_vec,die_area_um2,54182.5
lampang_vec,excepted_endpoints,174
lampang_vec,exceptions,7
lampang_vec,hold_slack_ns,0.006942
lampang_vec,max_delays_ns,24.8
lampang_vec,period_ns,1
lampang_vec,power_mw,193.544
lampang_vec,setup_slack_ns,0.004201
lampang_vec,synth_cells,64269
lampang_vec,timed_endpoints,43710
lampang_vec,wire_length_um,801694
vec_part,bench_cycles,3805
vec_part,bench_ew_elems_per_kcycle,5153
vec_part,bench_gather_cpl_latency,21
vec_part,bench_gather_elems_per_kcycle,3496
vec_part,cell_area_um2,2669.99
vec_part,core_area_um2,7027.44
vec_part,die_area_um2,7211.85
vec_part,excepted_endpoints,154
vec_part,exceptions,7
vec_part,hold_slack_ns,0.009068
vec_part,max_delays_ns,29
vec_part,period_ns,1
vec_part,power_mw,36.9271
vec_part,setup_slack_ns,0.014427
vec_part,synth_cells,17029
vec_part,timed_endpoints,12012
vec_part,wire_length_um,111998

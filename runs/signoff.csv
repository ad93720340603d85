name,figure,value
lampang_vec,bench_cycles,3805
lampang_vec,bench_ew_elems_per_kcycle,5153
lampang_vec,bench_gather_cpl_latency,21
lampang_vec,bench_gather_elems_per_kcycle,3496
lampang_vec,cell_area_um2,13220.6
lampang_vec,core_area_um2,60529.2
lampang_vec,die_area_um2,61626.3
lampang_vec,excepted_endpoints,144
lampang_vec,exceptions,6
lampang_vec,hold_slack_ns,0.007063
lampang_vec,max_delays_ns,11
lampang_vec,period_ns,1
lampang_vec,power_mw,203.784
lampang_vec,setup_slack_ns,0.029258
lampang_vec,synth_cells,67062
lampang_vec,timed_endpoints,44706
lampang_vec,wire_length_um,851286
vec_part,bench_cycles,3805
vec_part,bench_ew_elems_per_kcycle,5153
vec_part,bench_gather_cpl_latency,21
vec_part,bench_gather_elems_per_kcycle,3496
vec_part,cell_area_um2,3516.61
vec_part,core_area_um2,8582.84
vec_part,die_area_um2,8786.72
vec_part,excepted_endpoints,148
vec_part,exceptions,6
vec_part,hold_slack_ns,0.008685
vec_part,max_delays_ns,11
vec_part,period_ns,1
vec_part,power_mw,39.2959
vec_part,setup_slack_ns,0.00962
vec_part,synth_cells,20879
vec_part,timed_endpoints,16584
vec_part,wire_length_um,148335

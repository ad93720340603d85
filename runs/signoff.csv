name,figure,value
lampang_vec,bench_cycles,3805
lampang_vec,bench_ew_elems_per_kcycle,5153
lampang_vec,bench_gather_cpl_latency,21
lampang_vec,bench_gather_elems_per_kcycle,3496
lampang_vec,cell_area_um2,12831.3
lampang_vec,core_area_um2,53449.5
lampang_vec,die_area_um2,54481
lampang_vec,excepted_endpoints,144
lampang_vec,exceptions,6
lampang_vec,hold_slack_ns,0.007138
lampang_vec,max_delays_ns,11
lampang_vec,period_ns,1
lampang_vec,power_mw,194.014
lampang_vec,setup_slack_ns,0.008748
lampang_vec,synth_cells,65486
lampang_vec,timed_endpoints,43682
lampang_vec,wire_length_um,834044
vec_part,bench_cycles,3805
vec_part,bench_ew_elems_per_kcycle,5153
vec_part,bench_gather_cpl_latency,21
vec_part,bench_gather_elems_per_kcycle,3496
vec_part,cell_area_um2,2668.99
vec_part,core_area_um2,7046.83
vec_part,die_area_um2,7231.53
vec_part,excepted_endpoints,148
vec_part,exceptions,6
vec_part,hold_slack_ns,0.008019
vec_part,max_delays_ns,11
vec_part,period_ns,1
vec_part,power_mw,36.9294
vec_part,setup_slack_ns,0.014607
vec_part,synth_cells,16880
vec_part,timed_endpoints,11984
vec_part,wire_length_um,112169

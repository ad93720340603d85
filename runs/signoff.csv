name,figure,value
vec_part,bench_cycles,3805
vec_part,bench_ew_elems_per_kcycle,5153
vec_part,bench_gather_cpl_latency,21
vec_part,bench_gather_elems_per_kcycle,3496
vec_part,cell_area_um2,3505.4
vec_part,core_area_um2,8582.84
vec_part,die_area_um2,8786.72
vec_part,excepted_endpoints,148
vec_part,exceptions,6
vec_part,hold_slack_ns,0.008606
vec_part,max_delays_ns,11
vec_part,period_ns,1
vec_part,power_mw,39.2235
vec_part,setup_slack_ns,0.010605
vec_part,synth_cells,20879
vec_part,timed_endpoints,16584
vec_part,wire_length_um,148010

source flow/common/setup.tcl

read_physical
load_stage 5_1_global_route {slow typical fast} 1

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
tool_step detail_route

save_stage 5_2_detail_route

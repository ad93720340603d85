source flow/common/setup.tcl

read_physical
load_stage 5_2_detail_route {slow typical fast} 1

# Hold is read again on the extracted wires, which the global route's
# estimate only approaches. Timing sees them once they are read back.
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
report_stage 5_3_before_eco

# pads on SLVT buffers, as at the earlier stages
set slower [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
set_dont_use $slower
repair_timing -hold -hold_margin 5
unset_dont_use $slower
detailed_placement
global_route -end_incremental
check_placement

# the router mends only the nets that changed
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
tool_step detail_route

save_stage 5_3_eco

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

# Setup too is read again on the extracted wires: the routed grant loop of
# the top came out up to 13 ps short of the global route's estimate. Paths
# within 5 ps of the period are mended first, then hold is padded on SLVT
# buffers, as at the earlier stages.
repair_setup_then_hold 5 5
detailed_placement
global_route -end_incremental
check_placement

# the router mends only the nets that changed
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
tool_step detail_route

save_stage 5_3_eco

source flow/common/setup.tcl

read_physical
load_stage 4_cts {slow typical fast} 1

# a quarter of every layer's tracks kept back for detailed routing
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_before_repair

# repair on the routed estimate, and route again where cells changed
global_route -start_incremental
repair_design
repair_setup_then_hold 0 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route

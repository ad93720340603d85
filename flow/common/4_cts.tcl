source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/clock_tree.tcl

read_physical
load_stage 3_place {slow typical fast}

# Clock tree on M5 and above, skew bounded. Its buffers are LVT, because
# the 5% derate on a slower tree's insertion costs more than their leakage.
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}[tool_options clock_tree]
set macro_clock_buffer BUFx12_ASAP7_75t_L
reattach_macro_clocks $detached
repair_clock_nets
detailed_placement

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
time_blocks_to_budgets {slow typical fast}
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Hold inside a block reads a few ps worse in flat timing than alone.
repair_setup_then_hold 10 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts

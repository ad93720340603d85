source flow/common/setup.tcl

read_physical
# Blocks are timed on their extracted views first, as sign-off times them,
# and against their port budgets after.
load_stage 5_3_eco {slow typical fast} 1 extracted

# Fill every row. Plain fillers only: decaps placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_views 6_final

# Timing sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final
report_clock_skew -digits 1 > $build/reports/6_final_clock.rpt
report_clock_latency -digits 1 >> $build/reports/6_final_clock.rpt

# the figure that the top's repairs worked to
if {[dict size $block_budgets]} {
  time_blocks_to_budgets {slow typical fast}
  report_stage 6_final_budget
}

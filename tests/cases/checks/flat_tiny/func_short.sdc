# A case for flat_timing.py: the func constraints of this case at a period of
# 480 ps, where the budgets leave the top no time between two partitions.
create_clock -name core_clk -period 480 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 10 [all_outputs]
set_output_delay -clock core_clk 400 [get_ports result]

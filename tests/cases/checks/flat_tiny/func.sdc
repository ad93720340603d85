create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 10 [all_outputs]
set_output_delay -clock core_clk 400 [get_ports result]

source /opt/signoff/sdc.tcl

# clocks
if {![info exists core_period]} {
  set core_period 1000
  set ring_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macros have a typical view alone, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# The driver is left out while the timing views are written, since those
# would count it into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# bank ports
# Each delay is the period less the budget inside and the 30 ps of setup
# uncertainty, which the top holds. The minimum of 40 ps is the top's own
# register and wire at the fast corner, so the bank macros' hold padding
# stays on the top's side of the pins.
set bank_inputs [get_ports {bank_rd_en* bank_rd_addr* bank_rd_hi* bank_wr_*}]
set_input_delay {*}$core -max 670 $bank_inputs
set_input_delay {*}$core -min 40 $bank_inputs
set_output_delay {*}$core -max 770 [get_ports bank_rd_data*]
set_output_delay {*}$core -min 0 [get_ports bank_rd_data*]

# operand ports
set_input_delay {*}$core -max 720 [get_ports opnd_*]
set_input_delay {*}$core -min 40 [get_ports opnd_*]

# result ports
set_output_delay {*}$core -max 770 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# ring ports
# The ring hops from one partition's pins straight to the next one's, so each
# end keeps 40% of the period inside and the top's wire gets the other 20%.
set_input_delay {*}$ring -max [expr {0.6 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max [expr {0.6 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# resets and scan
# Half the period lies inside the partition and a fifth outside the top, so
# the top keeps the rest for its wire from the ports to the partition pins.
set core_inputs [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set ring_inputs [get_ports {ring_rst_n scan_in[4]}]
set_input_delay {*}$ring -max [expr {0.5 * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# clock crossings
# ring_clk and core_clk are asynchronous: ring node data must settle within one core period of its request
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous: acknowledge and snapshot must settle within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the ring reset is synchronized into the core domain too: one core period inside, after its input delay
set_max_delay -ignore_clock_latency [expr {0.5 * $ring_period + $core_period}] -from [get_ports ring_rst_n] -to [get_clocks core_clk]
# asynchronous clocks have no hold relation; the synchronizers take the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# asynchronous clocks have no hold relation; the synchronizers take the crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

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

# The index SRAMs have a typical view alone, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# north edge: sequencer
set north_inputs [get_ports {sq_uop_valid sq_uop_data* sq_scalar* sq_mask_valid sq_mask_data*}]
set north_outputs [get_ports {sq_uop_ready sq_mask_ready sq_cpl_valid sq_cpl_data*}]
set_input_delay {*}$core -max 400 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 400 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# south edge: load-store unit
set south_inputs [get_ports {ls_ld_valid ls_ld_data* ls_st_ready}]
set south_outputs [get_ports {ls_ld_ready ls_st_valid ls_st_data*}]
set_input_delay {*}$core -max 500 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 450 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# west edge: configuration ring
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# resets and scan
# A fifth of the period lies outside the top, and half inside each
# partition, so the top keeps the rest for its wire to the partition pins.
set core_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23}
set ring_chains {4 9 14 19 24}
set core_inputs [get_ports {core_rst_n scan_en}]
set core_outputs {}
foreach chain $core_chains {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set ring_inputs [get_ports ring_rst_n]
set ring_outputs {}
foreach chain $ring_chains {
  lappend ring_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend ring_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.2 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.2 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max [expr {0.2 * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [expr {0.2 * $ring_period}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clock crossings
# ring_clk and core_clk are asynchronous: ring node data must settle within one core period of its request
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous: acknowledge and snapshot must settle within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the ring reset is synchronized into the core domain too: one core period inside, after its input delay
set_max_delay -ignore_clock_latency [expr {0.2 * $ring_period + $core_period}] -from [get_ports ring_rst_n] -to [get_clocks core_clk]
# asynchronous clocks have no hold relation; the synchronizers take the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# asynchronous clocks have no hold relation; the synchronizers take the crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

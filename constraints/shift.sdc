# scan shift at 100 MHz on both clocks
set core_period 10000
set ring_period 10000

# scan_en is held high through shift, so only chain hops are timed
set_case_analysis 1 [get_ports scan_en]

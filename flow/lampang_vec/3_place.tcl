source flow/common/setup.tcl
source flow/common/scan.tcl

read_physical
load_stage 2_floorplan {slow fast}
set block [ord::get_db_block]

# rough placement, only to stitch the top's own chains 20 to 24 by location
global_placement -density 0.60
set strip [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
stitch_scan_chains core_clk ring_clk 20 4 $strip

# a buffer at every port that switches, as sign-off asks
buffer_ports -inputs -outputs

# Each functional port's net keeps its one buffer. Without this, setup
# repair at the global route moved a load of sq_uop_data[22] ahead of the
# port's buffer, which sign-off's port-buffer check fails. The scan ports
# are left out: they are timed at the shift clock, where setup repair has
# nothing to mend, and the nets from scan_in to the chains' far ends need
# the buffers that repair_design gives them for slew.
set port_nets 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[string match scan_* $name]} {
    continue
  }
  [[$block findBTerm $name] getNet] setDoNotTouch 1
  incr port_nets
}
puts "nets of $port_nets ports left as buffered"

# timing-driven placement with the chains in
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
repair_design

# With repair left to the tree stage, the dispatch's request queue was
# 113 ps short at placement (from the write-slot stage, 35 cells deep), so
# setup is repaired here already.
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement
check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_views 3_place

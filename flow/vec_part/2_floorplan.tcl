source flow/common/setup.tcl
source flow/common/cluster.tcl
source flow/common/scan.tcl

read_physical
read_timing {slow fast}
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
set_layer_parasitics

set block [ord::get_db_block]

# area to hold
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area + [scan_swap_area]}]

# Size the core for 51% of cells and macros before taps, tree and repair.
# These added about 3 points on the routed partition at a collector depth of
# 8, which brings it to 54%.
set placed_utilization 0.51
set margin 0.54
set core_area [expr {($cell_area + $macro_area) / $placed_utilization}]
set height [partition_height [expr {$core_area * 1.02}]]

# The two banks of a column and the rows between them set the least height.
set bank_height 33.6
set height [expr {max($height, 2 * $bank_height + 2 * $margin + 4.32)}]
set core_height [snap_up [expr {$height - 2 * $margin}] [expr {2 * $row_height}]]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts [format "partition %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $width $height $cell_area $macro_area]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# banks in two columns of two at the east edge, pins facing west
set bank_width 8.36
set bank_channel 5.4
set core_top [expr {$height - $margin}]
set core_right [expr {$width - $margin}]
set outer_x [expr {$core_right - $bank_width}]
set inner_x [expr {$outer_x - $bank_channel - $bank_width}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> index]} {
      error "cannot tell the local number of bank [$inst getName]"
    }
    dict set banks $index $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "expected banks 0 to 3, found [dict keys $banks]"
}

# Local bank j sits by its own pins: 0 and 1 north, 2 and 3 south, the even
# one in the inner column. The north row is mirrored (MX), so the clock and
# enable pins of all four face the rows between the two rows of banks.
# The pin nearest a bank's edge lies 0.060 um inside it, and each row is
# set so that every pin lands on an M4 track.
set pin_offset 0.060
set north_pin [expr {[snap_down [expr {$core_top - $pin_offset - $m4_offset}] $m4_pitch] + $m4_offset}]
set north_y [expr {$north_pin + $pin_offset - $bank_height}]
set south_pin [expr {[snap_up [expr {$margin + $pin_offset - $m4_offset}] $m4_pitch] + $m4_offset}]
set south_y [expr {$south_pin - $pin_offset}]
set places [list \
  [list $inner_x $north_y MX] [list $outer_x $north_y MX] \
  [list $inner_x $south_y R0] [list $outer_x $south_y R0]]
foreach index {0 1 2 3} place $places {
  lassign $place x y orientation
  set bank [dict get $banks $index]
  place_macro -macro_name [$bank getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}

# rows, taps and the channel in front of each column
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $bank_channel -halo_width_y 1.08

# pins on the west edge, north to south
source flow/vec_part/pins.tcl
place_partition_pins $height

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Each bank draws 2 mW from M4 rails that cross it, and two M5 pairs over a
# bank left 1.07% of drop on VSS. Over the bank columns the M5 pairs are four
# times as dense, so that more of them tap the rails.
set dense_pitch [expr {5.4 / 4}]
foreach column [list $inner_x $outer_x] {
  for {set step 1} {0.3 + $step * $dense_pitch < $core_right} {incr step} {
    set offset [expr {0.3 + $step * $dense_pitch}]
    set x [expr {$margin + $offset}]
    if {$step % 4 == 0 || $x < $column + 0.5 || $x + 0.8 > $column + $bank_width} {
      continue
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [format %.3f $offset] \
      -number_of_straps 1
  }
}

# M6 straps only between the reserved bands, one pair every 4.32 um. They
# are the supply pins, and the top reaches them from M7 pairs 2.7 um apart,
# so they are drawn at the widest width the layer allows to keep the drop
# along them and through their vias small.
set bands [m6_bands $height]
set free_spans {}
set low $margin
foreach band $bands {
  lappend free_spans [list $low [lindex $band 0]]
  set low [lindex $band 1]
}
lappend free_spans [list $low $core_top]
set strap_pitch 4.32
set strap_width 0.544
set strap_pair [expr {2 * $strap_width + 0.096}]
set band_clearance 0.5
foreach span $free_spans {
  set first [expr {[lindex $span 0] + $band_clearance}]
  set room [expr {[lindex $span 1] - $band_clearance - $first - $strap_pair}]
  if {$room < 0} {
    continue
  }
  set count [expr {int($room / $strap_pitch) + 1}]
  set first [expr {$first + ($room - ($count - 1) * $strap_pitch) / 2.0}]
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing 0.096 -pitch $strap_pitch \
    -offset [format %.3f [expr {$first - $margin}]] -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# The bands stay free of partition signal wires, for the top's buses.
set m6 [[[ord::get_db] getTech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
foreach band $bands {
  set bottom [expr {round([lindex $band 0] * $dbu)}]
  set top [expr {round([lindex $band 1] * $dbu)}]
  set right [[$block getDieArea] xMax]
  set obstruction [odb::dbObstruction_create $block $m6 0 $bottom $right $top]
  $obstruction setExceptPGNetsObstruction
}

keep_pin_edges_clear 0.3

# signal routing stays on M2 to M6, which the database keeps
$block setMinRoutingLayer [[[[ord::get_db] getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer M6] getRoutingLevel]

# scan flops in place of plain ones
swap_scan_flops

check_macros
check_supplies -floorplanning
report_design_area
save_stage 2_floorplan

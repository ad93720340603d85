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
set tech [[ord::get_db] getTech]

# outline from the partition's abstract: two columns either side of the
# spine, each partition's origin on the M4 grid so its pins meet tracks
set partition [[ord::get_db] findMaster vec_part]
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]
set margin 1.08
set column_height [expr {2 * $part_height + $column_channel}]

# The top's own cells may fill half of the area left to them, and scan
# flops are counted at their swapped size.
set top_area [scan_swap_area]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "vec_part"} {
    set top_area [expr {$top_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set top_need [expr {$top_area / 0.5}]

# The spine starts at 48 um for its buses. Where the top needs more room it
# widens, and the die keeps its aspect by adding rows of equal height north
# and south of the columns. Only the north rows take the top's cells beside
# the spine.
set spine_width [expr {$spine_width - $site_width}]
while {1} {
  set spine_width [expr {$spine_width + $site_width}]
  set core_width [expr {2 * $part_width + $spine_width}]
  set band [expr {max(0.0, ($core_width + 2 * $margin) / $top_aspect - 2 * $margin - $column_height) / 2.0}]
  set room [expr {$spine_width * ($column_height + 2 * $band) + 2 * $part_width * $band}]
  if {$room >= $top_need} {
    break
  }
}
set band [snap_up $band $row_height]
set south_y [snap_up [expr {$margin + $band}] $m4_pitch]
set north_y [snap_up [expr {$south_y + $part_height + $column_channel}] $m4_pitch]
set west_x $margin
set east_x [snap_up [expr {$west_x + $part_width + $spine_width}] $site_width]
set core_width [snap_up [expr {$east_x + $part_width - $margin}] $site_width]
set core_height [snap_up [expr {$north_y + $part_height + $band - $margin}] $row_height]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts [format "top %.3f x %.3f um (%.2f:1), spine %.2f um for %.0f um2, partitions %.3f x %.3f um" \
  $width $height [expr {$width / $height}] $spine_width $top_area $part_width $part_height]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The west column is mirrored, so every partition's pins face the spine.
foreach {name x y orientation} [list \
    u_part_nw $west_x $north_y MY u_part_sw $west_x $south_y MY \
    u_part_ne $east_x $north_y R0 u_part_se $east_x $south_y R0] {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Index SRAMs at the north end of the spine, pins facing each other across a
# channel, and rows above them for the micro-op and mask inputs.
set sram_width 8.36
set sram_height 33.6
set sram_channel 5.4
set input_rows 5.4
set pin_offset 0.060
set spine_middle [expr {$west_x + $part_width + $spine_width / 2.0}]
set core_top [expr {$height - $margin}]
set sram_pin [expr {[snap_down [expr {$core_top - $input_rows - $sram_height + $pin_offset - $m4_offset}] $m4_pitch] + $m4_offset}]
set sram_y [expr {$sram_pin - $pin_offset}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected two index SRAMs, found [llength $srams]"
}
foreach name $srams x [list [expr {$spine_middle - $sram_channel / 2.0 - $sram_width}] [expr {$spine_middle + $sram_channel / 2.0}]] \
    orientation {MY R0} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $sram_y]] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# rows and taps; the channel between the SRAMs is kept for their pins
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08
set dbu [$block getDbUnitsPerMicron]
set channel [odb::dbBlockage_create $block \
  [expr {round(($spine_middle - $sram_channel / 2.0) * $dbu)}] [expr {round($sram_y * $dbu)}] \
  [expr {round(($spine_middle + $sram_channel / 2.0) * $dbu)}] [expr {round(($sram_y + $sram_height) * $dbu)}]]
$channel setSoft

# Under the partitions the top has M7 alone, so a net from a cell in the
# south rows beside a partition to the spine runs east-west along those
# rows. The load-store buffers that filled them left 600 router violations
# there, so the placer keeps the spine's logic out of them.
foreach {low high} [list $margin [expr {$west_x + $part_width}] $east_x [expr {$width - $margin}]] {
  set south [odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round($margin * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round($south_y * $dbu)}]]
  $south setSoft
}

# The channels between the partitions of a column carry wires, so the
# placer keeps the spine's logic out of them.
foreach {low high} [list $west_x [expr {$west_x + $part_width}] $east_x [expr {$east_x + $part_width}]] {
  set lane [odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round(($south_y + $part_height) * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round($north_y * $dbu)}]]
  $lane setSoft
}

# ports: sequencer north and load-store south, both at the spine; ring,
# its clock and reset and scan west, in the channel between the partitions
set spine_west [expr {$west_x + $part_width + 1.0}]
set spine_east [expr {$east_x - 1.0}]
set north_ports [concat [get_ports sq_*] [get_ports {core_clk core_rst_n}]]
set west_ports [concat [get_ports ring_*] [get_ports scan_*]]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.3f-%.3f" $spine_west $spine_east]
set_io_pin_constraint -pin_names [get_ports ls_*] -region [format "bottom:%.3f-%.3f" $spine_west $spine_east]
set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.3f-%.3f" [expr {$south_y + $part_height + 0.5}] [expr {$north_y - 0.5}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Power grid: rails and M5 in the rows, M7 straps over everything that land
# on the partitions' M6 supply pins, and M8 and M9 over the whole die.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 pairs carry the M5 straps of the top's rows up to M7, since M5 and M7
# both run north-south and meet no via of their own. A pair that fell on a
# partition's M6 supply pin of the same net would run on over the partition
# and double its vias to M7, one in a partition's reserved M6 band would
# run over the partition and take the top's bus tracks, and one in the
# channel between the partitions would cross the west ports, so pairs keep
# clear of all three.
set m6 [$tech findLayer M6]
set busy {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vec_part"} {
    continue
  }
  set transform [odb::dbTransform [$inst getOrient] [$inst getLocation]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6} {
          continue
        }
        set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $box
        lappend busy [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}
if {[llength $busy] == 0} {
  error "no M6 supply pin found on the partitions"
}
lappend busy [list [expr {$south_y + $part_height}] $north_y]
foreach column_y [list $south_y $north_y] {
  foreach band [m6_bands $part_height] {
    lappend busy [list [expr {$column_y + [lindex $band 0]}] [expr {$column_y + [lindex $band 1]}]]
  }
}
set strap_pitch 4.32
set strap_pair 0.672
set strap_clearance 0.3
set pairs 0
set pair_ys {}
for {set y [expr {$margin + 1.0}]} {$y + $strap_pair < $height - $margin - 1.0} {set y [expr {$y + $strap_pitch / 20.0}]} {
  set clear 1
  foreach span $busy {
    if {$y - $strap_clearance < [lindex $span 1] && $y + $strap_pair + $strap_clearance > [lindex $span 0]} {
      set clear 0
      break
    }
  }
  if {!$clear || [info exists last_pair] && $y - $last_pair < $strap_pitch - 1e-6} {
    continue
  }
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [format %.3f [expr {$y - $margin}]] -number_of_straps 1
  set last_pair $y
  lappend pair_ys [format %.3f $y]
  incr pairs
}
puts "top M6 pairs: $pairs at $pair_ys"
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0

# A partition's current reaches M7 along its M6 pins, which read 0.38 ohm a
# square, and with pairs 10.8 um apart that path alone dropped 3% at the
# partitions' centres. Over the partitions the M7 pairs are four times as
# dense, and the spine keeps its M7 tracks for the buses.
foreach column [list $west_x $east_x] {
  for {set step 1} {$margin + 2.0 + $step * 2.7 < $width} {incr step} {
    set x [expr {$margin + 2.0 + $step * 2.7}]
    if {$step % 4 == 0 || $x - 0.272 < $column + 1.0 || $x + 1.008 > $column + $part_width - 1.0} {
      continue
    }
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 \
      -offset [format %.3f [expr {$x - $margin}]] -number_of_straps 1
  }
}

# Each index SRAM draws 2 mW from its M4 pins, which meet the M5 straps alone,
# so over the SRAMs the M5 pairs are four times as dense.
foreach name $srams {
  set sram_x [microns [[[$block findInst $name] getBBox] xMin]]
  for {set x [expr {$margin + 0.3}]} {$x < $sram_x + $sram_width} {set x [expr {$x + 5.4 / 4}]} {
    if {abs(fmod($x - $margin - 0.3 + 0.01, 5.4)) < 0.02 || $x < $sram_x + 0.5 || $x + 0.8 > $sram_x + $sram_width} {
      continue
    }
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [format %.3f [expr {$x - $margin}]] -number_of_straps 1
  }
}

# M8 and M9 carry no signals, so they are nearly all supply: the feed points
# lie 40 um apart, and M9 reads 0.4 ohm a square. The deck allows straps of
# 2 um at most, 1 um apart.
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.456 0.456}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vec_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

keep_pin_edges_clear 0.3

# signal routing on M2 to M7; M6 over a partition is open in its bands alone
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

swap_scan_flops

check_macros
check_supplies -floorplanning
report_design_area
save_stage 2_floorplan

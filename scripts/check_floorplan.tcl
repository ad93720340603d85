# Run in the router from the project root, with DB set to a placed or
# routed database of either level.
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "pass $text"
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# signal wire shapes of a routed database, as {layer x0 y0 x1 y1} in dbu
proc signal_shapes {} {
  set shapes {}
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc layers_above {shapes top} {
  set levels {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
  set above 0
  foreach shape $shapes {
    if {[dict get $levels [lindex $shape 0]] > [dict get $levels $top]} {
      incr above
    }
  }
  return $above
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]
puts [format "%s %.2f x %.2f um, %s" [$block getName] $width $height [expr {$routed ? "routed" : "placed"}]]

# scan chains: traced from each input through SI and QN
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# cells with one input and one output: buffers and inverters of any name
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# the next scan input, or scan output port, that a net reaches through
# buffers and inverters
proc chain_step {net} {
  set flop ""
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set flop $inst
      } elseif {[is_repeater $inst] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $flop $ports]
}

# Chains first to first+3 hold the core clock's flops, first+4 the ring
# clock's; every scan flop of this level is on exactly one.
proc check_chains {first} {
  global block
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  if {$plain} {
    fail "$plain flops without scan"
  } else {
    pass "[dict size $scan_flops] scan flops, none plain"
  }
  set lengths {}
  for {set chain $first} {$chain < $first + 5} {incr chain} {
    set expected [expr {$chain < $first + 4 ? "core_clk" : "ring_clk"}]
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out"
      continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    set wrong_clock 0
    set reached 0
    while {1} {
      set found [chain_step $net]
      set next [lindex $found 0]
      if {[$out getName] in [lindex $found 1]} {
        set reached 1
      }
      if {$next eq ""} {
        break
      }
      if {[dict get $scan_flops [$next getName]]} {
        fail "chain $chain meets [$next getName] twice"
        break
      }
      dict set scan_flops [$next getName] 1
      if {[clock_port [$next findITerm CLK]] ne $expected} {
        incr wrong_clock
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$wrong_clock} {
      fail "chain $chain has $wrong_clock flops off $expected"
    }
    if {$last ne ""} {
      set source [net_driver [[$last findITerm D] getNet]]
      if {$source ne "" && [regexp {^SDF} [[$source getMaster] getName]] &&
          [clock_port [$source findITerm CLK]] ne [clock_port [$last findITerm CLK]]} {
        fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
      }
    }
    lappend lengths $length
  }
  set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$unchained} {
    fail "$unchained scan flops on no chain"
  }
  set core_lengths [lrange $lengths 0 3]
  if {[llength $core_lengths] == 4 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chains of unequal length: $core_lengths"
  }
  pass "chain lengths $lengths"
  set enable [[$block findBTerm scan_en] getNet]
  set fanout [llength [$enable getITerms]]
  if {$fanout > 32} {
    fail "scan_en drives $fanout pins without buffers"
  } else {
    pass "scan_en drives $fanout pins of its buffer tree"
  }
}

set level [$block getName]
if {$level eq "vec_part"} {
  # utilization: cells, taps and macros over the core
  set used 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  if {$routed} {
    if {abs($utilization - 54.0) <= 3.0} {
      pass [format "utilization %.1f%% of the core, target 54%%" $utilization]
    } else {
      fail [format "utilization %.1f%% of the core, target 54%% within 3 points" $utilization]
    }
  } elseif {$utilization <= 53.0} {
    pass [format "utilization %.1f%% before the tree and repair, which add about 1.5 points toward 54%%" $utilization]
  } else {
    fail [format "utilization %.1f%% before the tree and repair, over the 53%% that leaves room for them under 54%%" $utilization]
  }

  # banks: four, two columns at the east edge, pins facing west
  set bank_width 8.36
  set bank_height 33.6
  if {[llength $macros] != 4} {
    fail "[llength $macros] macros, four banks expected"
  }
  set columns {}
  set grid [$tech getManufacturingGrid]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
      fail "$name is [$inst getOrient]; only R0 and MX keep its pins on the west side"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "$name is off the manufacturing grid"
    }
    dict lappend columns [$box xMin] $inst
  }
  set column_edges [lsort -integer [dict keys $columns]]
  if {[llength $column_edges] == 2} {
    lassign $column_edges inner outer
    set inner_right [expr {$inner + round($bank_width * [$block getDbUnitsPerMicron])}]
    set between [um [expr {$outer - $inner_right}]]
    set outer_right [[[lindex [dict get $columns $outer] 0] getBBox] xMax]
    if {$outer_right != [$core xMax]} {
      fail "outer bank column ends [format %.3f [um [expr {[$core xMax] - $outer_right}]]] um short of the core edge"
    } else {
      pass "outer bank column flush with the east core edge"
    }
    if {$between >= 5.0} {
      pass [format "channel of %.2f um in front of the outer column's pins" $between]
    } else {
      fail [format "channel of %.2f um in front of the outer column's pins, under 5 um" $between]
    }

    # keep-outs: no cell in either channel beside a bank
    set channel_min [expr {$inner - round(5.0 * [$block getDbUnitsPerMicron])}]
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      foreach bank $macros {
        set bank_box [$bank getBBox]
        if {[$box yMax] <= [$bank_box yMin] || [$box yMin] >= [$bank_box yMax]} {
          continue
        }
        set left [expr {[$bank_box xMin] - round(5.0 * [$block getDbUnitsPerMicron])}]
        if {[$box xMax] > $left && [$box xMin] < [$bank_box xMin]} {
          incr intruders
          break
        }
      }
    }
    if {$intruders} {
      fail "$intruders cells within 5 um of a bank's pin side"
    } else {
      pass "no cell within 5 um of a bank's pin side"
    }
    foreach edge $column_edges {
      set bottom [tcl::mathfunc::min {*}[lmap inst [dict get $columns $edge] {expr {[[$inst getBBox] yMin]}}]]
      set top [tcl::mathfunc::max {*}[lmap inst [dict get $columns $edge] {expr {[[$inst getBBox] yMax]}}]]
      if {[um [expr {$bottom - [$core yMin]}]] >= 0.048 || [um [expr {[$core yMax] - $top}]] >= 0.048} {
        fail "bank column at x [format %.2f [um $edge]] is not flush with the north and south core edges"
      } else {
        pass "bank column at x [format %.2f [um $edge]] flush with the north and south core edges"
      }
    }
  } else {
    fail "banks stand in [llength $column_edges] columns, two expected"
  }

  # bank pins on M4 tracks
  set m4 [$tech findLayer M4]
  set m4_grid [$block findTrackGrid $m4]
  set m4_tracks [lsort -integer -unique [$m4_grid getGridY]]
  set off_track 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[lsearch -sorted -integer $m4_tracks $y] < 0} {
        incr off_track
      }
    }
  }
  if {$off_track} {
    fail "$off_track bank pins off the M4 tracks"
  } else {
    pass "bank pins on M4 tracks"
  }

  # pins: all on the west edge on M4, by halves
  set misplaced 0
  set pin_y {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] == [$die xMin]} {
          set placed 1
          dict set pin_y [$bterm getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {!$placed} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "  [$bterm getName] is not on the west edge on M4"
      }
    }
  }
  if {$misplaced} {
    fail "$misplaced signal pins off the west edge or off M4"
  } else {
    pass "[dict size $pin_y] signal pins on the west edge on M4"
  }

  proc pins_within {pattern low high what} {
    global pin_y height
    set outside 0
    set count 0
    dict for {name y} $pin_y {
      if {![string match $pattern $name]} {
        continue
      }
      incr count
      if {$y < $low * $height || $y > $high * $height} {
        incr outside
      }
    }
    if {$count == 0} {
      fail "no pins match $pattern"
    } elseif {$outside} {
      fail "$outside of $count $what pins outside [expr {$low * 100}]% to [expr {$high * 100}]% of the height"
    } else {
      pass "$count $what pins within [expr {round($low * 100)}]% to [expr {round($high * 100)}]% of the height"
    }
  }

  proc field_within {bus index per low high what} {
    global pin_y height
    set outside 0
    for {set bit [expr {$index * $per}]} {$bit < ($index + 1) * $per} {incr bit} {
      set name "$bus\[$bit\]"
      if {![dict exists $pin_y $name]} {
        fail "no pin $name"
        return
      }
      set y [dict get $pin_y $name]
      if {$y < $low * $height || $y > $high * $height} {
        incr outside
      }
    }
    if {$outside} {
      fail "$outside $what pins outside [expr {$low * 100}]% to [expr {$high * 100}]% of the height"
    }
  }

  # lane 0 north, lane 1 south; operand ports 0 and 1 belong to lane 0
  foreach {bus per} {res_valid 1 res_tag 10 res_data 32} {
    field_within $bus 0 $per 0.5 1.0 "lane 0 $bus"
    field_within $bus 1 $per 0.0 0.5 "lane 1 $bus"
  }
  foreach {bus per} {opnd_valid 1 opnd_last 1 opnd_slot 3 opnd_op 5 opnd_tag 10 opnd_data 32} {
    foreach port {0 1} {
      field_within $bus $port $per 0.5 1.0 "operand port $port $bus"
    }
    foreach port {2 3} {
      field_within $bus $port $per 0.0 0.5 "operand port $port $bus"
    }
  }

  # bank j pins beside the row of local bank j
  foreach inst $macros {
    if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
      fail "cannot tell the local number of bank [$inst getName]"
      continue
    }
    set box [$inst getBBox]
    set low [expr {[um [$box yMin]] / $height}]
    set high [expr {[um [$box yMax]] / $height}]
    foreach {bus per} {bank_rd_en 1 bank_rd_addr 7 bank_rd_hi 1 bank_rd_data 32 bank_wr_en 1 bank_wr_addr 7 bank_wr_hi 1 bank_wr_data 32} {
      field_within $bus $bank $per $low $high "bank $bank $bus"
    }
  }
  pass "operand, result and bank pins checked by halves and rows"
  pins_within "*clk" 0.4 0.6 "clock"
  pins_within "*rst_n" 0.4 0.6 "reset"

  # routing layers
  set max_layer [$block getMaxRoutingLayer]
  if {$max_layer > 0 && $max_layer != [[$tech findLayer M6] getRoutingLevel]} {
    fail "routing stops at level $max_layer, not at M6"
  } elseif {$max_layer > 0} {
    pass "routing up to M6"
  }

  # reserved M6 bands: a ninth of the height, centred at a sixth, a half and
  # five sixths, blocked for signals and free of supply straps
  set m6 [$tech findLayer M6]
  set bands {}
  foreach centre {0.16666667 0.5 0.83333333} {
    lappend bands [list [expr {($centre - 1.0 / 18) * $height}] [expr {($centre + 1.0 / 18) * $height}]]
  }
  set obstructed 0
  foreach band $bands {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m6 && [$obstruction isExceptPGNetsObstruction] &&
          [um [$box yMin]] <= [lindex $band 0] + 0.001 && [um [$box yMax]] >= [lindex $band 1] - 0.001 &&
          [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        incr obstructed
        break
      }
    }
  }
  if {$obstructed == 3} {
    pass "three M6 bands blocked for signals across the width"
  } else {
    fail "[expr {3 - $obstructed}] of the three M6 bands are not blocked for signals"
  }
  set straps_in_bands 0
  set supply_pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne $m6} {
          continue
        }
        foreach band $bands {
          if {[um [$sbox yMax]] > [lindex $band 0] && [um [$sbox yMin]] < [lindex $band 1]} {
            incr straps_in_bands
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin of [$bterm getName] on [[$box getTechLayer] getName]"
        }
        foreach band $bands {
          if {[um [$box yMax]] > [lindex $band 0] && [um [$box yMin]] < [lindex $band 1]} {
            incr straps_in_bands
          }
        }
      }
    }
  }
  if {$straps_in_bands} {
    fail "$straps_in_bands M6 supply shapes inside the reserved bands"
  } else {
    pass "$supply_pins supply pins, all on M6 straps outside the bands"
  }
  if {$routed} {
    set shapes [signal_shapes]
    set in_bands 0
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M6"} {
        continue
      }
      foreach band $bands {
        if {[um [lindex $shape 4]] > [lindex $band 0] && [um [lindex $shape 2]] < [lindex $band 1]} {
          incr in_bands
        }
      }
    }
    set above [layers_above $shapes M6]
    if {$in_bands || $above} {
      fail "$in_bands signal wires on M6 inside the bands, $above above M6"
    } else {
      pass "[llength $shapes] signal wires, none above M6 and none on M6 inside the bands"
    }
  }

  # free M6 tracks over the inner column, against the nets of the outer banks
  if {[llength $column_edges] == 2} {
    set pitch [um [$m6 getPitch]]
    set free 0.0
    set inner_bank [lindex [dict get $columns $inner] 0]
    foreach inst [dict get $columns $inner] {
      set box [$inst getBBox]
      set free [expr {$free + [um [$box dy]]}]
    }
    foreach band $bands {
      foreach inst [dict get $columns $inner] {
        set box [$inst getBBox]
        set low [expr {max([lindex $band 0], [um [$box yMin]])}]
        set high [expr {min([lindex $band 1], [um [$box yMax]])}]
        if {$high > $low} {
          set free [expr {$free - ($high - $low)}]
        }
      }
    }
    set tracks [expr {int($free / $pitch)}]
    set crossing {}
    foreach inst [dict get $columns $outer] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set crossing [$net getName] 1
        }
      }
    }
    set needed [dict size $crossing]
    if {$needed <= 0.8 * $tracks} {
      pass "$needed nets of the outer banks cross the inner column on about $tracks free M6 tracks"
    } else {
      fail "$needed nets of the outer banks cross the inner column on about $tracks free M6 tracks, over 80%"
    }
  }

  # vertical cut in front of the inner column: horizontal tracks on M2, M4
  # and M6 against the nets with pins on both sides
  if {[llength $column_edges] == 2} {
    set cut [expr {$inner - round(5.0 * [$block getDbUnitsPerMicron])}]
    set nets_across 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set west 0
      set east 0
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$box xMax] <= $cut} {
          set west 1
        } else {
          set east 1
        }
      }
      if {[llength [$net getBTerms]]} {
        set west 1
      }
      if {$west && $east} {
        incr nets_across
      }
    }
    set across 0
    foreach layer {M2 M4 M6} {
      set across [expr {$across + int($height / [um [[$tech findLayer $layer] getPitch]])}]
    }
    set across [expr {$across - int($height / 3.0 / [um [$m6 getPitch]])}]
    if {$nets_across <= 0.5 * $across} {
      pass "$nets_across nets cross the cut before the banks on about $across horizontal tracks"
    } else {
      fail "$nets_across nets cross the cut before the banks on about $across horizontal tracks, over half"
    }
  }
  check_chains 0
} else {
  # outline about 1.6:1
  set aspect [expr {$width / $height}]
  if {abs($aspect - 1.6) <= 0.1} {
    pass [format "outline %.1f x %.1f um, %.2f:1" $width $height $aspect]
  } else {
    fail [format "outline %.1f x %.1f um, %.2f:1, not about 1.6:1" $width $height $aspect]
  }

  # partitions: west column mirrored, east column as drawn
  set m4_pitch [[$tech findLayer M4] getPitch]
  set boxes {}
  foreach {name orientation} {u_part_nw MY u_part_sw MY u_part_ne R0 u_part_se R0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {[$box yMin] % $m4_pitch} {
      fail "$name is off the M4 grid, so its pins miss the tracks"
    }
    dict set boxes $name $box
  }
  if {[dict size $boxes] == 4} {
    pass "four partitions, the west column mirrored"
    foreach {north south} {u_part_nw u_part_sw u_part_ne u_part_se} {
      set upper [dict get $boxes $north]
      set lower [dict get $boxes $south]
      set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
      if {[$upper xMin] != [$lower xMin]} {
        fail "$north and $south are not in one column"
      } elseif {$channel > 10.0 || $channel < 0} {
        fail [format "channel of %.2f um between %s and %s, over 10 um" $channel $north $south]
      } else {
        pass [format "channel of %.2f um between %s and %s" $channel $north $south]
      }
    }
    set spine_west [[dict get $boxes u_part_nw] xMax]
    set spine_east [[dict get $boxes u_part_ne] xMin]
    pass [format "spine of %.2f um between the columns" [um [expr {$spine_east - $spine_west}]]]

    # index SRAMs at the north end of the spine, pin sides facing
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams $inst
      }
    }
    if {[llength $srams] != 2} {
      fail "[llength $srams] index SRAMs, two expected"
    } else {
      set west_sram ""
      set east_sram ""
      foreach inst $srams {
        set box [$inst getBBox]
        if {[$box xMin] < $spine_west || [$box xMax] > $spine_east || [$box yMin] < [$die yMax] / 2} {
          fail "[$inst getName] is not in the spine's north half"
        }
        if {[$inst getOrient] eq "MY"} {
          set west_sram $box
        } elseif {[$inst getOrient] eq "R0"} {
          set east_sram $box
        }
      }
      if {$west_sram eq "" || $east_sram eq ""} {
        fail "index SRAMs are not MY and R0 with their pins facing each other"
      } else {
        set gap [um [expr {[$east_sram xMin] - [$west_sram xMax]}]]
        if {$gap >= 5.0} {
          pass [format "index SRAMs face each other across %.2f um" $gap]
        } else {
          fail [format "index SRAMs face each other across %.2f um, under 5 um" $gap]
        }
      }
    }

    # horizontal cut across the spine at mid-height: vertical tracks on M3,
    # M5 and M7 against the nets with pins above and below it
    set cut [expr {[$die yMax] / 2}]
    set nets_across 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set above 0
      set below 0
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$box xMax] < $spine_west || [$box xMin] > $spine_east} {
          continue
        }
        if {[$box yMin] >= $cut} {
          set above 1
        } else {
          set below 1
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] >= $cut} {
          set above 1
        } else {
          set below 1
        }
      }
      if {$above && $below} {
        incr nets_across
      }
    }
    set spine [um [expr {$spine_east - $spine_west}]]
    set tracks 0
    foreach layer {M3 M5 M7} {
      set tracks [expr {$tracks + int($spine / [um [[$tech findLayer $layer] getPitch]])}]
    }
    if {$nets_across <= 0.6 * $tracks} {
      pass "$nets_across nets cross the spine at mid-height on about $tracks vertical tracks"
    } else {
      fail "$nets_across nets cross the spine at mid-height on about $tracks vertical tracks, over 60%"
    }
  }

  # ports by edge
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
    } else {
      set edge east
    }
    set name [$bterm getName]
    if {[string match sq_* $name] || $name in {core_clk core_rst_n}} {
      set want north
    } elseif {[string match ls_* $name]} {
      set want south
    } else {
      set want west
    }
    if {$edge ne $want} {
      dict lappend edges $name $edge
    }
  }
  if {[dict size $edges]} {
    fail "[dict size $edges] ports on the wrong edge, such as [lrange [dict keys $edges] 0 4]"
  } else {
    pass "sequencer ports north, load-store ports south, ring and scan west"
  }

  # routing layers and the upper grid
  if {[$block getMaxRoutingLayer] != [[$tech findLayer M7] getRoutingLevel]} {
    fail "routing does not stop at M7"
  } else {
    pass "routing up to M7"
  }
  if {$routed} {
    set above [layers_above [signal_shapes] M7]
    if {$above} {
      fail "$above signal wires above M7"
    } else {
      pass "no signal wire above M7"
    }
  }
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        dict incr straps [[$sbox getTechLayer] getName]
      }
    }
  }
  foreach layer {M7 M8 M9} {
    if {![dict exists $straps $layer]} {
      fail "no supply straps on $layer"
    } else {
      pass "[dict get $straps $layer] supply shapes on $layer"
    }
  }
  check_chains 20
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

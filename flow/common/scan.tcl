# Muxed-D scan on the kit's SDFH and SDFL flops, which match DFFHQN and
# DFFLQN but for SE and SI. Their only output is QN, so chains invert.

proc scan_master_name {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
    return SDF${edge}x${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_swap_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan [scan_master_name [[$inst getMaster] getName]]
    if {$scan ne ""} {
      set grow [expr {[[$db findMaster $scan] getWidth] - [[$inst getMaster] getWidth]}]
      set area [expr {$area + [microns $grow] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  return $area
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan [scan_master_name [[$inst getMaster] getName]]
    if {$scan eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $flop setOrigin {*}$origin
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped"
  return $swapped
}

# The port whose clock reaches a register pin, through buffers, inverters
# and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# whether a clock gate stands between the pin and its clock port
proc clock_gated {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set inst [driving_inst $net]
    if {$inst eq ""} {
      return 0
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return 1
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# First stage of a synchronizer: its D comes straight from a register of
# another clock.
proc synchronizer_entry {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driving_inst $net]
  if {$driver eq "" || ![is_scan_flop $driver]} {
    return 0
  }
  set other [clock_source [$driver findITerm CLK]]
  return [expr {$other ne "" && $other ne $domain}]
}

# snake order over horizontal strips, north to south
proc snake_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {-int($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from a net, and drop what drove it before.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set driver [driving_inst $old]
    if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      if {$driver ne ""} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc stitch_chain {index flops} {
  set ordered $flops

  # no chain may end on a synchronizer's first stage
  set last [expr {[llength $ordered] - 1}]
  set tail [lindex $ordered $last]
  if {[dict get $::scan_entries $tail]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![dict get $::scan_entries [lindex $ordered $i]]} {
        set ordered [lreplace $ordered $i $i]
        lappend ordered [lindex $flops $i]
        break
      }
    }
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop]
  }
  connect_scan_out "scan_out\[$index\]" $previous
  return [llength $ordered]
}

# Core chains cut from one snake through the core flops, so each covers a
# band of the die, then one chain of the ring clock's flops; the first takes
# scan_in[first].
proc stitch_scan_chains {core_clock ring_clock first core_chains strip} {
  set core {}
  set ring {}
  set ::scan_entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    dict set ::scan_entries $inst [synchronizer_entry $inst $domain]
    if {$domain eq $core_clock} {
      lappend core $inst
    } elseif {$domain eq $ring_clock} {
      lappend ring $inst
    } else {
      error "scan: [$inst getName] is clocked from '$domain'"
    }
  }

  set core [snake_order $core $strip]
  set count [llength $core]
  set lengths {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set part [lrange $core [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
    lappend lengths [stitch_chain [expr {$first + $chain}] $part]
  }
  lappend lengths [stitch_chain [expr {$first + $core_chains}] [snake_order $ring $strip]]
  puts "scan: chain lengths $lengths"
  return $lengths
}

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Take their clock pins off while it works.
# Hardened partitions stay on the tree, which balances them by the insertion
# delay in their timing views.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [regexp {clk$} [$mterm getName]]} {
        dict lappend detached $inst [list $iterm [clock_source $iterm]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Each macro clock pin then gets a buffer of its own, which drives as much as
# twenty flops. It hangs two levels above the leaf of the nearest ungated
# register, because one level up it lands some 50 ps after the registers.
proc reattach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && ![clock_gated $iterm]} {
      lappend flops $iterm [clock_source $iterm]
    }
  }
  set index 0
  dict for {inst pins} $detached {
    set box [$inst getBBox]
    set root [lindex $pins 0 1]
    set pin_box [[lindex $pins 0 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach {flop source} $flops {
      if {$source ne $root} {
        continue
      }
      set flop_box [[$flop getInst] getBBox]
      set distance [expr {abs([$flop_box xMin] - $x) + abs([$flop_box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register on $root near [$inst getName]"
    }
    set leaf [driving_inst [$best getNet]]
    set parent [[$leaf findITerm A] getNet]
    set upper [driving_inst $parent]
    if {$upper ne "" && [$upper findITerm A] ne "NULL"} {
      set parent [[$upper findITerm A] getNet]
    }
    # beside the driver of that net, so that the long wire to the bank hangs
    # on the new buffer and not on the tree
    set driver [driving_inst $parent]
    set location [list [microns [lindex [$driver getLocation] 0]] [microns [lindex [$driver getLocation] 1]]]
    foreach item $pins {
      set iterm [lindex $item 0]
      $iterm connect $parent
      insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
        -location $location -buffer_name bank_clock_$index -net_name bank_clock_$index
      incr index
    }
  }
}

# One pin plan serves R0 and MY: every pin is on the west edge, and a flip
# about the vertical axis keeps its y.

# bits of field index of a bus that is cut into count equal fields
proc field_bits {bus index count} {
  set width [llength [get_ports -quiet "$bus\[*\]"]]
  if {$width == 0} {
    error "no port $bus"
  }
  set per [expr {$width / $count}]
  set bits {}
  for {set bit [expr {$index * $per}]} {$bit < ($index + 1) * $per} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

proc bank_pins {bank} {
  set pins {}
  foreach bus {bank_rd_en bank_rd_addr bank_rd_hi bank_rd_data bank_wr_en bank_wr_addr bank_wr_hi bank_wr_data} {
    lappend pins {*}[field_bits $bus $bank 4]
  }
  return $pins
}

proc operand_pins {port} {
  set pins {}
  foreach bus {opnd_valid opnd_last opnd_entry opnd_slot opnd_op opnd_tag opnd_data} {
    lappend pins {*}[field_bits $bus $port 4]
  }
  return $pins
}

proc result_pins {lane} {
  set pins {}
  foreach bus {res_valid res_tag res_data} {
    lappend pins {*}[field_bits $bus $lane 2]
  }
  return $pins
}

proc place_partition_pins {height} {
  global m4_pitch m4_offset

  # north half: banks 1 and 0 by their row, then lane 0
  set order [concat [bank_pins 1] [bank_pins 0] [operand_pins 0] [operand_pins 1] [result_pins 0]]

  # clocks, resets, ring and scan at mid-height
  lappend order {*}[field_bits ring_in_data 0 1] ring_in_valid
  lappend order {*}[field_bits scan_in 0 1] scan_en ring_rst_n ring_clk core_clk core_rst_n
  lappend order {*}[field_bits scan_out 0 1] ring_out_valid {*}[field_bits ring_out_data 0 1]

  # south half: lane 1, then banks 2 and 3
  lappend order {*}[result_pins 1] {*}[operand_pins 3] {*}[operand_pins 2]
  lappend order {*}[bank_pins 2] {*}[bank_pins 3]

  set planned [lsort $order]
  set ports {}
  foreach port [get_ports *] {
    lappend ports [get_full_name $port]
  }
  set missing {}
  foreach port [lsort $ports] {
    if {[lsearch -sorted $planned $port] < 0} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0 || [llength $planned] != [llength [lsort -unique $planned]]} {
    error "pin plan does not match the ports: [lrange $missing 0 9]"
  }

  # spread evenly from the top, each on an M4 track
  set top [expr {$height - 1.0}]
  set step [expr {($height - 2.0) / ([llength $order] - 1)}]
  if {$step < 2 * $m4_pitch} {
    error "pins closer than two M4 tracks"
  }
  set index 0
  foreach pin $order {
    set y [expr {$top - $index * $step}]
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name $pin -layer M4 -location [list 0 [format %.3f $y]] -force_to_die_boundary
    incr index
  }
}

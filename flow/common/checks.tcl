# Read constraints, and stop on any that name nothing.
proc read_constraints {file} {
  with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  if {[regexp -line {^.*not found.*$} $text line]} {
    error "constraints name something that is not in the design: $line"
  }
}

proc check_constrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  if {[string trim $text] ne ""} {
    puts $text
    error "unconstrained endpoints"
  }
}

# Macros inside the core, on the manufacturing grid, apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin on a supply net, and each net's grid in one piece.
proc check_supplies {{options {}}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins unconnected"
  }
  check_power_grid -net VDD {*}$options
  check_power_grid -net VSS {*}$options
}

proc spef_divider {path} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  return $divider
}

proc read_parasitics {path args} {
  sta::set_path_divider [spef_divider $path]
  read_spef {*}$args $path
  sta::set_path_divider /
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc partition_of {name} {
  if {[regexp {^(u_part_[a-z]+)/} $name -> instance] && $instance in $::partitions} {
    return $instance
  }
  return top
}

proc budget {port direction} {
  set name [lindex [split $port /] end]
  foreach {pattern way value} $::budgets {
    if {$way eq $direction && [string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

proc figure {name unit value} {
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    set value [format %.1f $value]
  }
  puts "FIGURE ${name}_${::mode}_${::corner}$unit $value"
}

proc miss {text} {
  puts "MISS $text ($::mode, $::corner)"
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_pins {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend found $pin
    }
  }
  return $found
}

# partition budgets, from the interface specification
set budgets {
  bank_rd_data* output 200
  res_* output 200
  bank_rd_* input 300
  bank_wr_* input 300
  opnd_* input 250
}
set setup_uncertainty 30
set within_limit 30
set between_limit 60
set path_count 20
# the budgets are judged on the worst path to every endpoint that a
# budgeted port reaches; a search that fills this many stops the check
set budget_path_limit 200000

# load one corner
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design lampang_vec
read_parasitics $top_spef
foreach instance $partitions {
  read_parasitics $partition_spef -path $instance
}

# constraints of the mode, as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "FF" ? "fast" : "slow"}]
dict for {name value} $mode_variables {
  set ::$name $value
  set ::env($name) $value
}
foreach file $sdc_files {
  uplevel #0 [list source $file]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# whole design
foreach {check delay} {setup max hold min} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
  }
  if {$worst eq ""} {
    error "no $check check was found"
  }
  figure flat_${check}_slack _ps $worst
  figure flat_${check}_tns _ps $total
  figure flat_${check}_failing_endpoints {} $failing
  if {$worst < 0} {
    miss "flat $check slack [format %.1f $worst] ps, $failing endpoints, worst from $where"
  }
}

# partition ports: inside pins and port registers
set ports {}
set inside_port [dict create]
set port_inside [dict create]
foreach instance $partitions {
  foreach port [get_pins $instance/*] {
    set name [lindex [split [get_full_name $port] /] end]
    if {[string match *clk $name] || [string match ring_* $name] || [string match scan_* $name]} {
      continue
    }
    lappend ports $port
    foreach pin [get_pins -of_objects [get_nets $instance/$name]] {
      dict set inside_port [get_full_name $pin] [list [get_full_name $port] [get_property $port direction]]
      dict lappend port_inside [get_full_name $port] $pin
    }
  }
}
if {![llength $ports]} {
  error "the partitions show no ports"
}

set groups [dict create]
foreach port $ports {
  set registers {}
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[string match */* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  # get_fanout crashes on a port with -only_cells, so ports are dropped first
  set cells {}
  set reach [get_fanout -from $port -endpoints_only -flat]
  if {![llength $reach] && [get_property $port direction] eq "input"} {
    set reach [get_fanout -from $port -flat -levels 4]
  }
  foreach pin $reach {
    if {[string match */* [get_full_name $pin]]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  foreach cell $cells {
    lappend registers {*}[clock_pins $cell]
  }
  foreach pin $registers {
    if {[get_property $pin is_clock] && "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      dict set groups [partition_of [get_full_name $pin]] [get_full_name $pin] [clock_arrival $pin]
    }
  }
}

# skew between port registers
# The clock tree is the same in every mode, and with scan_en held high the
# ports reach no register but through the scan muxes' disabled data arcs,
# so the port registers are judged in func alone.
set names {}
if {$mode eq "func"} {
  set names [lsort [dict keys $groups]]
  foreach instance $partitions {
    if {$instance ni $names} {
      error "no port register of $instance was found"
    }
  }
}
foreach group $names {
  set arrivals [dict values [dict get $groups $group]]
  foreach arrival $arrivals {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "a port register of $group has no clock arrival ($arrival)"
    }
  }
  set low($group) [tcl::mathfunc::min {*}$arrivals]
  set high($group) [tcl::mathfunc::max {*}$arrivals]
  figure flat_port_clock_${group} _ps [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure flat_port_skew_${group} _ps [expr {$high($group) - $low($group)}]
  if {$high($group) - $low($group) > $within_limit} {
    miss "port registers of $group spread [format %.1f [expr {$high($group) - $low($group)}]] ps (at most $within_limit)"
  }
}
set between 0.0
foreach one $names {
  foreach other $names {
    if {$one ne $other && $high($one) - $low($other) > $between} {
      set between [expr {$high($one) - $low($other)}]
      set pair "$one and $other"
    }
  }
}
if {[llength $names]} {
  figure flat_port_skew_between _ps $between
}
if {$between > $between_limit} {
  miss "port registers of $pair lie [format %.1f $between] ps apart (at most $between_limit)"
}

# partition side of each budgeted port, from the mean clock arrival of its registers
set period [get_property [get_clocks core_clk] period]
foreach instance $partitions {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[partition_of [get_full_name $pin]] eq $instance} {
      lappend arrivals [clock_arrival $pin]
    }
  }
  set mean($instance) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set worst_side [dict create]
foreach port $ports {
  set instance [partition_of [get_full_name $port]]
  set direction [get_property $port direction]
  set limit [budget [get_full_name $port] $direction]
  if {$limit eq "" || $mode ne "func"} {
    continue
  }
  set used ""
  foreach pin [dict get $port_inside [get_full_name $port]] {
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {$direction eq "output"} {
        set time [expr {$arrival - $mean($instance)}]
      } else {
        set time [expr {$period + $mean($instance) - $setup_uncertainty - ($arrival + $slack)}]
      }
      if {$used eq "" || $time > $used} {
        set used $time
      }
    }
  }
  if {$used eq ""} {
    continue
  }
  set key "$direction [lindex [split [get_full_name $port] /] end]"
  regsub {\[\d+\]$} $key {} key
  if {![dict exists $worst_side $key] || $used > [lindex [dict get $worst_side $key] 0]} {
    dict set worst_side $key [list $used $limit [get_full_name $port]]
  }
}
set over 0
dict for {key value} $worst_side {
  lassign $value used limit port
  figure flat_inside_[lindex $key 1] _ps $used
  if {$used > $limit} {
    incr over
    miss "$port takes [format %.1f $used] ps inside the partition (budget $limit)"
  }
}
figure flat_budget_misses {} $over

# worst paths across a partition boundary, split at the boundary
set report [open $report_folder/boundary_${mode}_${corner}.txt w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -through $ports -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set ends [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
  if {![llength $ends]} {
    error "no $check path crosses a partition boundary"
  }
  figure flat_boundary_${check}_slack _ps [get_property [lindex $ends 0] slack]
  if {$check eq "hold"} {
    close $report
    break
  }
  # The worst paths through any port are mostly resets, so the budgets are
  # judged on the paths through the budgeted ports alone, to every endpoint.
  set budgeted {}
  foreach port $ports {
    if {[budget [get_full_name $port] [get_property $port direction]] ne ""} {
      lappend budgeted $port
    }
  }
  set ends [find_timing_paths -path_delay max -through $budgeted -group_path_count $budget_path_limit -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $ends] >= $budget_path_limit} {
    error "more than $budget_path_limit endpoints behind budgeted ports: raise budget_path_limit"
  }
  if {![llength $ends]} {
    error "no path passes a budgeted port"
  }
  figure flat_budget_paths {} [llength $ends]
  # a pin's arrival can redo the search and free the paths, so everything
  # is copied out of them first
  set rows {}
  foreach end $ends {
    set target [$end target_clk_path]
    set startpoint [get_property $end startpoint]
    set first [get_full_name $startpoint]
    if {$target eq "NULL" || [$end is_output_delay] || ![string match */* $first]} {
      continue
    }
    set points [get_property $end points]
    lappend rows [list $startpoint [lmap point $points {get_full_name [get_property $point pin]}] \
      [lmap point $points {get_property $point arrival}] [ps [$target arrival]] [ps [$end data_arrival_time]] \
      [ps [$end margin]] [get_property $end slack]]
  }
  foreach row $rows {
    lassign $row startpoint names arrivals capture arrival setup slack
    set first [get_full_name $startpoint]
    set last [lindex $names end]
    set start [partition_of $first]
    set stop [partition_of $last]
    set launch [clock_arrival [lindex [clock_pins [get_cells -of_objects $startpoint]] 0]]
    set exit_time $launch
    set entry_time $arrival
    set exit_port ""
    set entry_port ""
    foreach name $names time $arrivals following [lrange $names 1 end] {
      if {![dict exists $inside_port $name]} {
        continue
      }
      lassign [dict get $inside_port $name] port direction
      set leaves [expr {[partition_of $following] ne $start || ([dict exists $inside_port $following]
                        && [lindex [dict get $inside_port $following] 1] eq "input")}]
      if {$direction eq "output" && $exit_port eq "" && [partition_of $name] eq $start && $leaves} {
        set exit_port $port
        set exit_time $time
      } elseif {$direction eq "input" && [partition_of $name] eq $stop} {
        set entry_port $port
        set entry_time $time
      }
    }
    set outside [expr {$start eq "top" ? 0.0 : $exit_time - $launch}]
    set inside [expr {$stop eq "top" ? 0.0 : $arrival - $entry_time + $setup}]
    set top [expr {$entry_time - $exit_time + $launch - $capture + ($stop eq "top" ? $setup : 0.0)}]
    set out_budget [expr {$start eq "top" ? 0 : [budget $exit_port output]}]
    set in_budget [expr {$stop eq "top" ? 0 : [budget $entry_port input]}]
    puts $report [format "%8.1f  %-40s %-40s  partition out %6.1f (%s)  top %6.1f  partition in %6.1f (%s)" \
      $slack $first $last $outside $out_budget $top $inside $in_budget]
    if {$out_budget ne "" && $in_budget ne ""} {
      set allowance [expr {$period - $setup_uncertainty - $out_budget - $in_budget}]
      if {![info exists top_margin] || $allowance - $top < $top_margin} {
        set top_margin [expr {$allowance - $top}]
      }
      if {$top > $allowance} {
        miss "the top takes [format %.1f $top] ps of $allowance from $first to $last"
      }
    }
  }
  if {![info exists top_margin]} {
    error "no path between budgeted ports was split"
  }
  figure flat_top_budget_margin _ps $top_margin
}
report_checks -path_delay max -through $ports -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout} > $report_folder/boundary_${mode}_${corner}.rpt
puts "DONE"

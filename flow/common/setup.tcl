set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/common/checks.tcl

# highest signal layer: the partition leaves M7 to the top
set top_layer [dict get {vec_part M6 lampang_vec M7} $design]

# cell flavours; the first gives flops, taps and clock buffers
set flavours {R L SL}
set flavour_names {R RVT L LVT SL SLVT}
set corner_tags {slow SS typical TT fast FF}

proc library_files {corner} {
  global platform flavours flavour_names corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc read_physical {} {
  global platform flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

# The bank macro ships a typical view alone, so every corner reads it.
proc read_timing {corners} {
  global platform
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach lib [library_files $corner] {
      read_liberty {*}$options $lib
    }
    read_liberty {*}$options $platform/lib/NLDM/fakeregfile_128x64.lib
    foreach lib [dict get $::block_libs $corner] {
      read_liberty {*}$options $lib
    }
  }

  # The kit's fractional drives crowd the pins; clock gates and DFFHQx4
  # come from synthesis alone.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

# hardened blocks read by the top, with their port budgets
set block_lefs {}
set block_libs {slow {} typical {} fast {}}
set block_budgets {}
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    set views $::env(BLOCK_VIEWS)/$block
    lappend block_lefs $views/$block.lef
    foreach corner {slow typical fast} {
      dict lappend block_libs $corner $views/${block}_[dict get $corner_tags $corner].lib
    }
    source $views/${block}_budget.tcl
  }
}

# The top is laid out against each block's port budgets, not against the
# block's extracted arcs, which use less than their budgets on most ports
# and would leave the top free to take the rest. At the slow corner each
# budgeted output's arc and each budgeted input's setup check take the
# values that the block's abstract wrote; hold keeps the extracted arcs.
# The constraints' 5% late cell derate applies to an assigned arc too, so
# the arc is given without it.
set late_cell_derate 1.05
proc time_blocks_to_budgets {corners} {
  global block_budgets late_cell_derate
  set scene {}
  if {[llength $corners] > 1} {
    set scene [list -scene slow]
  }
  dict for {block budget} $block_budgets {
    foreach inst [get_cells -quiet -filter "ref_name == $block" *] {
      set name [get_full_name $inst]
      set clock [get_pins $name/[dict get $budget clock]]
      dict for {port arc} [dict get $budget arcs] {
        set_assigned_delay -cell -max {*}$scene -from $clock -to [get_pins $name/$port] [expr {$arc / $late_cell_derate}]
      }
      dict for {port check} [dict get $budget checks] {
        set_assigned_check -setup -max -clock rise {*}$scene -from $clock -to [get_pins $name/$port] $check
      }
      set ::blocks_at_budgets 1
    }
  }
}
set blocks_at_budgets 0

# A strip of M5 along each macro's pin edge stays free of signal wires, so
# the router reaches the pins on M4 and drops no via onto a pin beside the
# macro's own M4 supply stripes.
proc keep_pin_edges_clear {width} {
  set block [ord::get_db_block]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set reach [expr {round($width * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
      set strip [odb::dbObstruction_create $block $m5 [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } else {
      set strip [odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    }
    $strip setExceptPGNetsObstruction
  }
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock wires run on M5 and above, not at the kit's averaged value.
  set_wire_rc -clock -layer M5
}

# Behind the clock tree the constraints count port delays from the mean
# clock arrival, so they are read again once the tree is built.
# With blocks = budgets, hardened blocks are timed against their port
# budgets; with extracted, against their timing views alone.
proc load_stage {stage corners {clock_tree_built 0} {blocks budgets}} {
  global build
  read_timing $corners
  read_db $build/$stage.odb
  set ::clock_tree_built $clock_tree_built
  read_constraints $::env(SDC)
  if {$blocks eq "budgets"} {
    time_blocks_to_budgets $corners
  }
  set_layer_parasitics
  set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
}

# Setup first, then hold on SLVT buffers alone. Their delay grows least from
# FF to SS (1.73 times, against 1.91 for RVT), so a hold pad at FF costs the
# least setup at SS, where the bank inputs have no time to spare.
proc repair_setup_then_hold {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin
  set slower [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  set_dont_use $slower
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $slower
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# DEF and netlist for sign-off, equivalence and pictures; taps and fill
# carry no logic and stay out of the netlist.
proc write_views {stage} {
  global build
  write_def $build/$stage.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/$stage.v
}

# tool-specific options and steps, which a hook file may give
proc tool_options {step} {
  return {}
}
proc tool_step {step} {
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# units of the design that a path passes, in order
proc path_units {path} {
  set units {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set unit "port"
    } elseif {[regexp {^(g_[a-z]+\[\d+\]\.[^./]+|[^./]+)\.} $name -> top]} {
      set unit $top
    } else {
      set unit "top"
    }
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  return [join $units " > "]
}

# worst paths, one for each pair of start and end instance
proc report_worst_paths {file count} {
  set paths [find_timing_paths -path_delay max -group_path_count [expr {50 * $count}] -endpoint_path_count 1 -sort_by_slack]
  set out [open $file w]
  puts $out [format "%-9s %-48s %-48s %s" slack start end units]
  set seen {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key [list [regsub {/[^/]*$} $start ""] [regsub {/[^/]*$} $end ""]]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    puts $out [format "%-9.1f %-48s %-48s %s" [get_property $path slack] $start $end [path_units $path]]
    if {[dict size $seen] == $count} {
      break
    }
  }
  close $out
}

proc report_stage {stage} {
  global build
  set report $build/reports/$stage.rpt
  file mkdir [file dirname $report]
  report_worst_paths $build/reports/${stage}_worst.txt 10
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  set summary "$stage: wns [format %.1f [worst_negative_slack -max]] tns [format %.1f [total_negative_slack -max]] hold [format %.1f [worst_slack -min]]"
  if {$::blocks_at_budgets} {
    append summary " (blocks at their port budgets)"
  }

  # The flow leaves scan_en free, so that shift paths get hold repair. In
  # functional mode it is held low, as sign-off holds it.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] > 0} {
    set_case_analysis 0 $scan_enable
    report_worst_paths $build/reports/${stage}_func_worst.txt 10
    set func_setup [worst_slack -max]
    set func_hold [worst_slack -min]
    unset_case_analysis $scan_enable
    append summary " func setup [format %.1f $func_setup] hold [format %.1f $func_hold]"
    set out [open $report a]
    puts $out "func setup [format %.1f $func_setup] hold [format %.1f $func_hold]"
    close $out
  }
  puts $summary
}

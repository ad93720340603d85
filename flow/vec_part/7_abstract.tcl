source flow/common/setup.tcl
source flow/common/cluster.tcl

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set tag [dict get $corner_tags $corner]
set source $::env(ABSTRACT_SOURCE)
set ::env(TIMING_VIEW) 1

# views from the placed partition serve the top's first floorplan; those
# from the tree on carry its insertion delay
read_physical
load_stage $source [list $corner] [expr {![string match {[23]_*} $source]}]
if {[string match {[67]_*} $source]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_abstract_$corner.spef
  read_spef $build/7_abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$tag -cell_name $design $build/${design}_$tag.lib

# The top's flow times the partition's ports against their budgets, not
# against the arcs above, which use less than the budgets on most ports and
# would leave the top free to take the rest. A budget counts from the clock
# at the port's own registers, so each output's arc is the latest late
# clock arrival at the registers that launch it plus its budget, and each
# input's setup check its budget less the earliest early arrival at the
# registers and macros that capture it.
proc clock_arrivals {cells side} {
  set times {}
  foreach cell $cells {
    # the top instance stands for the ports
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend times [get_property $pin arrival_${side}_rise]
      }
    }
  }
  return $times
}

if {$corner eq "slow"} {
  source flow/vec_part/budgets.tcl
  set arcs {}
  set checks {}
  foreach {direction patterns time} $port_budgets {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {$direction eq "output"} {
        set times [clock_arrivals [get_fanin -to $port -startpoints_only -only_cells] max]
        if {![llength $times]} {
          error "no register launches $name"
        }
        dict set arcs $name [format %.1f [expr {[tcl::mathfunc::max {*}$times] + $time}]]
      } else {
        set times [clock_arrivals [get_fanout -from $port -endpoints_only -only_cells] min]
        if {![llength $times]} {
          error "no register captures $name"
        }
        dict set checks $name [format %.1f [expr {$time - [tcl::mathfunc::min {*}$times]}]]
      }
    }
  }
  set out [open $build/${design}_budget.tcl w]
  puts $out "# Port budgets of $design for the top's flow, written by flow/vec_part/7_abstract.tcl"
  puts $out "# from flow/vec_part/budgets.tcl and the routed partition at the slow corner:"
  puts $out "# each output's late arc and each input's setup check, in ps."
  puts $out [list dict set ::block_budgets $design [dict create clock $budget_clock arcs $arcs checks $checks]]
  close $out
}

# The abstract blocks every layer it uses over the whole outline. M6 is
# opened again over the reserved bands, where the top runs its buses.
if {$corner eq "slow"} {
  set lef $build/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set rects {}
  set low 0.0
  foreach band [m6_bands $height] {
    lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $low $width [lindex $band 0]]
    set low [lindex $band 1]
  }
  lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $low $width $height]
  set file [open $lef]
  set text [read $file]
  close $file
  set pattern {(    LAYER M6 ;\n)     RECT [^\n]*;\n}
  if {![regsub $pattern $text "\\1[join $rects \n]\n" text]} {
    error "no M6 obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}

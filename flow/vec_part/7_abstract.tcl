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

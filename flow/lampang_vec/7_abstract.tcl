source flow/common/setup.tcl
source flow/common/cluster.tcl

# one corner a session, as for the partition
set corner $::env(CORNER)
set tag [dict get $corner_tags $corner]
set ::env(TIMING_VIEW) 1

read_physical
load_stage 6_final [list $corner] 1 extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_abstract_$corner.spef
read_spef $build/7_abstract_$corner.spef
write_timing_model -library_name ${design}_$tag -cell_name $design $build/${design}_$tag.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

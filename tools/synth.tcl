set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set boxes {}
set sources {}
set words [lrange $argv 3 end]
while {[llength $words]} {
  set words [lassign $words word]
  if {$word eq "-blackbox"} {
    set words [lassign $words box]
    lappend boxes $box
  } else {
    lappend sources $word
  }
}
file mkdir $out
set_thread_count 4

# slow corner, three flavours, bank macro last
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# cells
# Scan flops come from the scan step, never from mapping. DFFHQx4 has no scan
# twin, and the xp cells have poor pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers
set_reset_inputs {core_rst_n ring_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# tree that synthesis would estimate must not shift the port paths.
set_clock_latency 0 [all_clocks]

# An instantiated clock gate stays even where its enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The leakiest flavour counts 30% larger than its twins. This took SLVT from
# 23% to 12% of the partition's cells for 3% of area, and keeps the top under
# the 35% limit while its clock is still missed.
set_layout_estimate -figures {leak_price 0.3}

synthesize -stages $out/stages -removed $out/synth_removed.txt

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/1_synth.v

# openroad -exit scripts/layout_picture.tcl, with DEF, IMAGE and, for a
# top, BLOCK_LEFS set; openroad cannot read the router's own database.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# the top's supply mesh would cover everything below it
set options {}
if {[info exists ::env(HIDE_SUPPLY)]} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -resolution 0.1 {*}$options $::env(IMAGE)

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

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/V*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution [expr {[ord::get_die_area] ne "" ? 0.1 : 0.1}] $::env(IMAGE)

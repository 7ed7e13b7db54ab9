# ------------------------------------------------------------------------------
# image_ports.tcl  Close view of one port group
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Port buffers by their port nets, and the held registers (port registers
# and scan chain ends) by their status
set buffers {}
set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    lappend buffers [[$iterm getInst] getName]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDF* [[$inst getMaster] getName]]
      && ![string match spare_* [$inst getName]]} {
    lappend registers [$inst getName]
  }
}
puts "Port cells: [llength $buffers], held registers: [llength $registers]"

proc draw_ports {buffers registers area picture} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  foreach name $buffers {
    gui::highlight_inst $name 0
  }
  foreach name $registers {
    gui::highlight_inst $name 1
  }
  save_image -area $area -width 1000 $picture
}

gui::show [list draw_ports $buffers $registers $::env(IMAGE_AREA) $::env(IMAGE_PNG)] false

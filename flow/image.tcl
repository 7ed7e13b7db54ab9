# ------------------------------------------------------------------------------
# image.tcl  Layout pictures from the global-route or routed DEF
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
set picture $::env(RESULTS_DIR)/aaf
if {[info exists ::env(IMAGE_DEF)]} {
  set picture [file rootname $::env(IMAGE_DEF)]
  read_def $::env(IMAGE_DEF)
} else {
  read_def $::env(RESULTS_DIR)/aaf.def
}

# Rails and the mesh hide the cells, so only straps up to M5 are drawn
set hidden {}
foreach layer {M1 M2 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image {*}$hidden -width 1600 $picture.png
save_image {*}$hidden -width 480 ${picture}_small.png

# ------------------------------------------------------------------------------
# views_design.tcl  Routed DEF and one corner's libraries for the views
# ------------------------------------------------------------------------------

# The caller sets corner. The views' timing sessions read the routed DEF,
# because the open timer cannot read the router's database.
set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

source flow/corner_libs.tcl
read_def $::env(VIEWS_DEF)

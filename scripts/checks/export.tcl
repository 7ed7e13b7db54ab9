# ------------------------------------------------------------------------------
# export.tcl  DEF and netlist of a layout database
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set database $::env(CHECKS_DB)

if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
}

write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_NETLIST)

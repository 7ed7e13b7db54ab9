# ------------------------------------------------------------------------------
# corner_libs.tcl  Liberty of one corner for single-corner sessions
# ------------------------------------------------------------------------------

# The caller sets platform and corner
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/$pattern]] 0]
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

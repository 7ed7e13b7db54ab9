# ------------------------------------------------------------------------------
# load.tcl  Threads, corners and libraries for every stage
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)

# ==============================================================================
# Corners
# ==============================================================================
# SS carries setup and FF carries hold. The memories have one typical view,
# which is read at both corners and derated by the grade.
define_corners SS FF
foreach corner {SS FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/$pattern]] 0]
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

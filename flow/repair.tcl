# ------------------------------------------------------------------------------
# repair.tcl  Setup and hold repair, each at its corner's grade
# ------------------------------------------------------------------------------

# Sources the grade for one corner role (slow, fast) or for both (all)
proc grade_role {role} {
  set ::SIGNOFF_ROLE $role
  source $::env(GRADE_FILE)
}

# With both corners loaded the grade applies the slow and the fast derates at
# SS and FF alike. That asks about 18 % of the clock latency more hold at FF
# than sign-off does, and reads setup at SS with the fast clock derate. Each
# repair therefore runs under its own corner's grade, and the joint grade is
# restored behind it.
proc repair_setup {margin args} {
  grade_role slow
  repair_timing -setup -setup_margin $margin {*}$args
  grade_role all
}

# The delay cells that the platform bars are freed for hold repair only,
# since most misses are short scan links. Returns the cells added.
proc repair_hold {margin args} {
  grade_role fast
  unset_dont_use $::env(HOLD_DELAY_CELLS)

  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $margin {*}$args
  set added [expr {[llength [$block getInsts]] - $before}]

  set_dont_use $::env(HOLD_DELAY_CELLS)
  grade_role all
  return $added
}

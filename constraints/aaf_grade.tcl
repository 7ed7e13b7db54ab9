# ----------------------------------------------------------------------------
# aaf_grade.tcl  Derates and transition limits by corner role
# ----------------------------------------------------------------------------

# Corner role
# A session with several corners loaded leaves the role unset and gets the
# slow and the fast grade together, which is pessimistic at both corners.
set role all
if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Slow corner grade (1.05 x 1.05)
if {$role in {slow all}} {
    set_timing_derate -late -cell_delay 1.1025
}

# Fast clock tree (0.95 x 0.97)
if {$role in {fast all}} {
    set_timing_derate -early -cell_delay -clock 0.9215
}

# Memories
# The fakeram7 macros have a typical view only, so they get twice the cell
# margin at every corner, and the slow grade on top of it at the slow one.
set memories [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_delay 0.90 $memories
if {$role in {slow all}} {
    set_timing_derate -late -cell_delay 1.155 $memories
} else {
    set_timing_derate -late -cell_delay 1.10 $memories
}

# Transition limits
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]

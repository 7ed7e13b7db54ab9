# ------------------------------------------------------------------------------
# liberty_check.tcl  Port timing of the routed block at one corner
# ------------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
source flow/views_design.tcl

# ==============================================================================
# Sign-off constraints, clock ports undriven
# ==============================================================================
# The parasitics come after the loads, as in the sign-off's session
source scripts/checks/liberty_figures.tcl

set ::SIGNOFF_ROLE $::env(CHECK_ROLE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(CHECK_SPEF)

# ==============================================================================
# Figures
# ==============================================================================
write_port_figures $::env(CHECK_FIGURES)

# ------------------------------------------------------------------------------
# liberty_check.tcl  Port timing of the routed block at one corner
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

source flow/corner_libs.tcl
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# ==============================================================================
# Sign-off constraints, clock ports undriven
# ==============================================================================
source scripts/checks/liberty_figures.tcl

set ::SIGNOFF_ROLE $::env(CHECK_ROLE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ==============================================================================
# Figures
# ==============================================================================
write_port_figures $::env(CHECK_FIGURES)

# ------------------------------------------------------------------------------
# views_ports.tcl  Port figures of the routed block as sign-off times them
# ------------------------------------------------------------------------------

set corner $::env(VIEWS_CORNER)
source flow/views_design.tcl
source scripts/checks/liberty_figures.tcl

# ==============================================================================
# Constraints as sign-off reads them
# ==============================================================================
# The model's SDC keeps the sign-off driver on the data ports and leaves the
# clock ports undriven. The parasitics come after the loads, as in the
# sign-off's session, because a load set later is not seen by the reduced
# port nets.
set ::SIGNOFF_ROLE $::env(VIEWS_ROLE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(VIEWS_SPEF)

# ==============================================================================
# Port figures
# ==============================================================================
# Setup and hold count from the data's arrival at its pin, and output delays
# from the clock edge at its pin, as the model counts them
write_port_figures $::env(VIEWS_PORTS)

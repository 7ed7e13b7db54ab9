# ------------------------------------------------------------------------------
# timing.tcl  Sign-off constraints and wire values
# ------------------------------------------------------------------------------

# The corner role stays unset with both corners loaded, so the constraints
# apply the slow and the fast grade together.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

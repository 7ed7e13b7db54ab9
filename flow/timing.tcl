# ------------------------------------------------------------------------------
# timing.tcl  Sign-off constraints and wire values
# ------------------------------------------------------------------------------

# The corner role stays unset with both corners loaded, so the constraints
# apply the slow and the fast grade together.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the mesh layers no resistance, which stops any drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# groute.tcl  Global route and congestion report
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/7_place.odb
source flow/timing.tcl

# ==============================================================================
# Layers
# ==============================================================================
# Signals stay on M2 to M7, leaving M8 and M9 to the supply mesh. Clock nets
# start on M4, above the crowded pin layers. The platform's 25% reduction is
# kept on every layer: smaller values on M4 to M7 clear the overflow on paper
# but leave areas that detailed routing rates above what it can fill.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_LAYER_ADJUSTMENT)

# ==============================================================================
# Route
# ==============================================================================
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/8_groute.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/8_groute.odb
write_def $::env(RESULTS_DIR)/8_groute.def

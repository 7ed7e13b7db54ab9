# ------------------------------------------------------------------------------
# route.tcl  Global and detailed route, antennas and fillers
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/10_post_cts.odb

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_SDC_FILE)
source flow/timing.tcl
source flow/repair.tcl
source $::env(PNR_HOOKS)
source flow/clock_trunk.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set reports $::env(REPORTS_DIR)

# ==============================================================================
# Clock nets above the leaves
# ==============================================================================
# The layer range of set_routing_layers -clock leaves out short nets, such
# as those between a clock gate and the first buffer behind it. Every net of
# the clock network that drives no register or memory clock pin is given
# M6 and M7 by name.
set block [ord::get_db_block]
set trunk_nets [clock_trunk_nets $block {clk map_clk}]
keep_nets_on_layers $trunk_nets $::env(CTS_TRUNK_LAYERS)
puts "[llength $trunk_nets] clock nets above the leaves kept on $::env(CTS_TRUNK_LAYERS)"

# ==============================================================================
# Global route
# ==============================================================================
# The global router fails by itself where an edge lacks real tracks. Setup
# and hold are repaired on the global routes, and the stage stops if setup
# is still far off, so that detailed routing is not spent on such a layout.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(CTS_TRUNK_LAYERS)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_setup $::env(SETUP_SLACK_MARGIN) {*}$::env(PNR_SETUP_ARGS)
puts "Hold repair added [repair_hold $::env(HOLD_SLACK_MARGIN) {*}$::env(PNR_HOLD_ARGS)] cells"
repair_setup $::env(SETUP_SLACK_MARGIN) {*}$::env(PNR_SETUP_ARGS)
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/11_route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
grade_role slow
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
grade_role all
if {$setup < -$::env(ROUTE_SETUP_LIMIT)} {
  error [format "setup WNS %.1f ps after repair at global route, beyond %s ps" \
    $setup $::env(ROUTE_SETUP_LIMIT)]
}

# ==============================================================================
# Detailed route
# ==============================================================================
check_antennas -report_file $reports/antenna_groute.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# ==============================================================================
# Fillers
# ==============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The DEF is written ahead of any extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/11_route.odb
write_def $::env(RESULTS_DIR)/11_route.def

# Parasitics for the ECO stage
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/11_route.spef

# ------------------------------------------------------------------------------
# route_repair.tcl  Last setup, hold and limit repairs on the routed block
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/11_route.odb

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_SDC_FILE)
source flow/timing.tcl
source flow/repair.tcl
set reports $::env(REPORTS_DIR)

# The routed wires, as extracted after the route stage wrote its database
foreach corner {SS FF} {
  read_spef -corner $corner $::env(RESULTS_DIR)/11_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/repair_limits_before.rpt

# ==============================================================================
# Repair round
# ==============================================================================
set block [ord::get_db_block]
remove_fillers
set before [llength [$block getInsts]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_setup $::env(REPAIR_SETUP_MARGIN) {*}$::env(PNR_SETUP_ARGS)
repair_hold $::env(REPAIR_HOLD_MARGIN) {*}$::env(PNR_HOLD_ARGS)

# A hold buffer can land at the end of a long wire. Sign-off's extraction
# read one such net 5 ps over the 100 ps limit where this one read it just
# under, so the nets are repaired again with a margin once hold is done.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_setup $::env(REPAIR_SETUP_MARGIN) {*}$::env(PNR_SETUP_ARGS)

# Only new and resized cells move: the rest is locked around the legalizer
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "Repair added [expr {[llength [$block getInsts]] - $before}] cells"

detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
check_antennas -report_file $reports/repair_antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/12_repair.odb
write_def $::env(RESULTS_DIR)/final.def

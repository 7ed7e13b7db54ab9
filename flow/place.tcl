# ------------------------------------------------------------------------------
# place.tcl  Timing-driven placement and electrical repair
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/6_stitch.odb
source flow/timing.tcl

# ==============================================================================
# Global placement
# ==============================================================================
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(OR_SEED)

# ==============================================================================
# Scan chains
# ==============================================================================
# The chains of the first placement are stitched again on this one, whose
# flops stand elsewhere, and the repeaters that the placer put on the old
# links go.
source flow/scan_chains.tcl
stitch_chains
puts "Repeaters left without a load   [remove_idle_repeaters] removed"

# ==============================================================================
# Repair
# ==============================================================================
# scan_en is held by case analysis in the functional constraints, which
# would leave it with every SE pin as a load. -case_ports buffers it too.
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L

# ==============================================================================
# Detailed placement and setup repair
# ==============================================================================
# Setup is repaired here on ideal clocks, so that the stages of the RTL that
# are too long show up now rather than after the tree.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers need their supply pins joined
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(RESULTS_DIR)/7_place.odb
write_def $::env(RESULTS_DIR)/7_place.def

# ------------------------------------------------------------------------------
# place.tcl  Timing-driven placement and electrical repair
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/6_spares.odb
source flow/timing.tcl

# ==============================================================================
# Port registers
# ==============================================================================
source flow/boundary.tcl
puts "Port registers held  [place_port_registers]"

# ==============================================================================
# Global placement
# ==============================================================================
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(OR_SEED)

# ==============================================================================
# Scan chains and planned trees
# ==============================================================================
# The chains of the first placement are stitched again on this one, whose
# flops stand elsewhere. The repeaters that the placer put in on its way are
# taken out, so that repair buffers the final places. The line-store write
# data and scan_en get their trees before repair sees them.
source flow/scan_chains.tcl
source flow/fanout_trees.tcl
stitch_chains
puts "Inverters for placer repeaters  [reset_repeater_trees $::env(RESET_INVERTER)]"
puts "Repeaters left without a load   [remove_idle_repeaters] removed"
puts "Write data channel buffers      [plan_write_trees fakeram7_256x256 {*}$::env(WRITE_TREE)]"
puts "scan_en tree buffers            [plan_fanout_tree [[port_inner_net scan_en] getName] $::env(SCAN_ENABLE_TREE)]"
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
# are too long show up now rather than after the tree. Buffers are mostly
# left to the repairs behind the tree, which see the clock. With buffering
# barred this repair still inserts some in its own buffering steps, but far
# fewer than with buffering allowed. A margin below zero ends it once every
# end meets its aim, rather than buffering on for slack in hand.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin -1

# Repair can bring a register within reach of a port by merging the cells
# between them, so the port registers are looked up again
puts "Port registers held  [place_port_registers] more"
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

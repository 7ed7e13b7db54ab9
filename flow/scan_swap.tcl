# ------------------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by their scan twins
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source flow/timing.tcl

# ==============================================================================
# Swap
# ==============================================================================
# The twin has two more pins, so the flop is rebuilt under its own name rather
# than swapped in place. SI stays open until the chains are stitched, and SE
# goes straight to scan_en until placement buffers it. Flops with an
# asynchronous reset (the reset synchronizers) have no twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set twin [$db findMaster [string map {DFFHQN SDFH} $master_name]]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops     $swapped"

write_db $::env(RESULTS_DIR)/2_scan_swap.odb

# ------------------------------------------------------------------------------
# post_cts.tcl  Setup and hold repair on the built tree
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/9_cts.odb

# Port budgets count from the mean clock arrival of the built tree. The flow
# constraints leave scan_en free, so the shift paths get hold repair too.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_SDC_FILE)
source flow/timing.tcl
source flow/clock_skew.tcl
source flow/repair.tcl
source flow/scan_chains.tcl
source flow/boundary.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_TRUNK_LAYERS)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================
# The chains were stitched by location before the tree, so most links join
# flops of different leaf buffers. Each such link sees the skew and the
# derated clock path between the two leaves and needs a hold cell. Within
# each chain the flops are grouped by leaf, the groups and their flops are
# taken nearest first, and the chain ends stay where they were.
proc chain_next {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || [string match DLL* $master]
          || [string match scan_out_buffer_* [$inst getName]]} {
        return $term
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        return ""
      }
    }
  }
  error "scan chain broken after [$net getName]"
}

# A chain's head flop, held by its scan pin, stays first.
set block [ord::get_db_block]
set leaf_links 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [port_inner_net "scan_in\[$chain\]"]
  set term [chain_next $net]
  set first [$term getInst]
  set head [scan_output $first]
  set net $head
  set flops {}
  while 1 {
    set term [chain_next $net]
    if {$term eq ""} break
    set inst [$term getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set first $inst
      set head [[$inst findITerm Q] getNet]
      set net $head
      set flops {}
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }

  lassign [leaf_order $flops [location $first]] order links

  set net $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  incr leaf_links $links
}
puts "Scan links across clock leaves  $leaf_links"

# Repeaters that drove scan inputs alone are left without a load
set removed [remove_idle_repeaters]
puts "Repeaters left without a load   $removed removed"

# ==============================================================================
# Clock network held in place
# ==============================================================================
# Setup repair moves cells along late paths. It took a clock gate 90 um
# towards the driver of its enable, away from its tap, and put a tree
# buffer against its load, which leaves a net of 0.2 um that cannot reach
# M6 and M7. Every cell of the clock network is therefore held where the
# tree left it.
set block [ord::get_db_block]
set pending {}
foreach port {clk map_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set held 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
    lappend pending [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  }
}
puts "Clock cells held in place       $held"

# ==============================================================================
# Electrical and setup repair
# ==============================================================================
# Every port but the clocks already has its fixed buffer
repair_design
repair_setup $::env(SETUP_SLACK_MARGIN) {*}$::env(PNR_SETUP_ARGS)

# ==============================================================================
# Hold repair
# ==============================================================================
set hold_cells [repair_hold $::env(HOLD_SLACK_MARGIN) {*}$::env(PNR_HOLD_ARGS)]
puts "Hold repair added $hold_cells cells"
repair_setup $::env(SETUP_SLACK_MARGIN) {*}$::env(PNR_SETUP_ARGS)
puts "Port registers held  [place_port_registers] more"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ==============================================================================
# Reports
# ==============================================================================
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set summary [open $reports/post_cts.rpt w]
grade_role slow
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/post_cts_setup.rpt
puts $summary [format "%-28s %10.1f ps" "Setup WNS (SS, slow grade)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "%-28s %10.1f ps" "Setup TNS (SS, slow grade)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
grade_role fast
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/post_cts_hold.rpt
puts $summary [format "%-28s %10.1f ps" "Hold WNS (FF, fast grade)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "%-28s %10.1f ps" "Hold TNS (FF, fast grade)" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
grade_role all
puts $summary [format "%-28s %10d" "Hold repair cells" $hold_cells]
foreach row [clock_skew] {
  lassign $row clock corner first last skew
  puts $summary [format "%-28s %10.1f ps  skew %6.1f ps" "Insertion $clock $corner" $last $skew]
}
close $summary
puts [string trimright [read [open $reports/post_cts.rpt]]]

write_db $::env(RESULTS_DIR)/10_post_cts.odb

# ----------------------------------------------------------------------------
# cell_growth.tcl  Cells, pins and hold ends of one stage
# ----------------------------------------------------------------------------

# GROWTH_HOLD, a slack in ps, adds the hold ends under it (H lines), timed
# at FF under the fast grade and the flow constraints, as hold repair does.
source flow/load.tcl
read_db $::env(GROWTH_DB)

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set out [open $::env(GROWTH_DUMP) w]

proc center {box} {
  global unit
  format "%.2f\t%.2f" [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# ==============================================================================
# Cells
# ==============================================================================
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins "[[$term getMTerm] getName]:[string index [$term getIoType] 0]:[$net getName]"
  }
  puts $out "I\t[$inst getName]\t[$master getName]\t[center [$inst getBBox]]\t[join $pins { }]"
  if {[$master isBlock]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lassign [$term getAvgXY] found x y
      if {!$found} continue
      puts $out [format "M\t%s\t%s\t%.2f\t%.2f" [$inst getName] [[$term getMTerm] getName] \
        [expr {$x / $unit}] [expr {$y / $unit}]]
    }
  }
}

# ==============================================================================
# Ports
# ==============================================================================
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  puts $out "P\t[$port getName]\t[$port getIoType]\t[center [$port getBBox]]\t[$net getName]"
}

# ==============================================================================
# Hold ends at FF
# ==============================================================================
if {[info exists ::env(GROWTH_HOLD)]} {
  set ::clock_tree_built 1
  set ::env(SDC_FILE) $::env(FLOW_SDC_FILE)
  source flow/timing.tcl
  source flow/repair.tcl
  grade_role fast
  estimate_parasitics -placement
  with_output_to_variable text {
    report_checks -path_delay min -scenes FF -format end -slack_max $::env(GROWTH_HOLD) \
      -group_path_count 100000 -endpoint_path_count 1 -digits 1
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin required arrival slack]} {
      puts $out "H\t$pin\t$slack"
    }
  }
}
close $out

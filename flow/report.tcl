# ------------------------------------------------------------------------------
# report.tcl  Timing, area and cell counts of a layout stage
# ------------------------------------------------------------------------------

source flow/load.tcl

# Global route by default. A routed stage is timed behind its tree, on
# extracted wires, in the mode that REPORT_SDC names.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "8_groute"}]
set routed [expr {$stage ne "8_groute"}]
set reports $::env(REPORTS_DIR)
if {$routed} {
  set ::clock_tree_built 1
  set ::env(SDC_FILE) $::env(REPORT_SDC)
  set reports $::env(REPORTS_DIR)/$stage/[file rootname [file tail $::env(REPORT_SDC)]]
  file mkdir $reports
}
read_db $::env(RESULTS_DIR)/$stage.odb
source flow/timing.tcl
source flow/clock_skew.tcl
source flow/repair.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

# Markers as the router left them at the end of the last routing stage
if {$routed} {
  set drc_report [expr {[info exists ::env(REPORT_DRC)] ? $::env(REPORT_DRC) : "$::env(REPORTS_DIR)/repair_drc.rpt"}]
  set markers [regexp -all {violation type} [read [open $drc_report]]]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $reports/$stage.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $reports/$stage.spef
  }
} else {
  estimate_parasitics -global_routing
}

# ==============================================================================
# Timing
# ==============================================================================
# Ideal clocks until the tree is built, with the grade, uncertainty and the
# clock gates' enables all in force. SS carries setup and FF hold. A routed
# stage is read as sign-off reads it, each corner under its own grade.
set roles [expr {$routed ? {slow fast} : {all all}}]
set timing [open $reports/timing.rpt w]

grade_role [lindex $roles 0]
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
  -format end > $reports/setup_ends.rpt
puts $timing [format "%-28s %10.1f ps" "Setup WNS (SS)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $timing [format "%-28s %10.1f ps" "Setup TNS (SS)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

grade_role [lindex $roles 1]
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/hold_paths.rpt
puts $timing [format "%-28s %10.1f ps" "Hold WNS (FF)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $timing [format "%-28s %10.1f ps" "Hold TNS (FF)" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
grade_role all

if {$routed} {
  puts $timing [format "%-28s %10d" "Router markers" $markers]
  foreach row [clock_skew] {
    lassign $row clock corner first last skew
    puts $timing [format "%-28s %10.1f ps  skew %6.1f ps" "Insertion $clock $corner" $last $skew]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
}
close $timing

# ==============================================================================
# Area
# ==============================================================================
set kinds {cells logic buffer inverter scan_flop other_sequential clock_gate tie tap filler macro vt_L vt_SL vt_R}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind filler
  } elseif {[string match SDFH* $name]} {
    set kind scan_flop
  } elseif {[regexp {^(DFF|DLL|DHL)} $name]} {
    set kind other_sequential
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    set kind inverter
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ni {macro tap filler}} {
    dict incr counts cells
    regexp {_([A-Z]+)$} $name -> flavour
    dict incr counts vt_$flavour
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}

# Core area less the notch. The notch blockage reaches the die's top right
# corner and starts one margin beyond the core's inner corner.
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_width 0
set notch_height 0
if {$::env(OUTLINE_SHAPE) eq "notched"} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  set margin [expr {$::env(CORE_MARGIN) * $unit}]
  set notch_width [expr {[$core xMax] - [$notch xMin] + $margin}]
  set notch_height [expr {[$core yMax] - [$notch yMin] + $margin}]
}
set core_area [expr {([$core dx] * [$core dy] - $notch_width * $notch_height) / $unit / $unit}]
set used [expr {[dict get $areas cells] + [dict get $areas tap] + [dict get $areas macro]}]

set area [open $reports/area.rpt w]
puts $area [format "%-28s %10.1f um2" [expr {$notch_width > 0 ? "Notched core" : "Core"}] $core_area]
foreach kind {cells tap macro} {
  puts $area [format "%-28s %10.1f um2" $kind [dict get $areas $kind]]
}
puts $area [format "%-28s %10.1f %%" "Utilization" [expr {100.0 * $used / $core_area}]]
close $area

set cells [open $reports/cells.rpt w]
foreach kind $kinds {
  puts $cells [format "%-28s %10d" $kind [dict get $counts $kind]]
}
puts $cells [format "%-28s %10.1f %%" "SLVT share" \
  [expr {100.0 * [dict get $counts vt_SL] / [dict get $counts cells]}]]
close $cells

foreach file {timing area cells} {
  puts [string trimright [read [open $reports/$file.rpt]]]
}

if {!$routed} {
  write_def $::env(RESULTS_DIR)/aaf.def
}

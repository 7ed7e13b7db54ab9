# ------------------------------------------------------------------------------
# profile.tcl  Failing paths of a layout for the path profile
# ------------------------------------------------------------------------------

source flow/load.tcl

# A database with the mode's constraints. A routed layout is timed behind its
# tree on the SPEF given, a placed one on placement wires with ideal clocks.
set out $::env(PROFILE_OUT)
file mkdir [file dirname $out]
set spef [expr {[info exists ::env(PROFILE_SPEF)] ? $::env(PROFILE_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_db $::env(PROFILE_LAYOUT)
set ::env(SDC_FILE) $::env(PROFILE_SDC)
source flow/timing.tcl
source flow/repair.tcl

if {$spef ne ""} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# ==============================================================================
# Paths
# ==============================================================================
# One path per endpoint with less than PROFILE_SLACK (ps, default 0), setup
# at SS under the slow grade and hold at FF under the fast one, each as the
# timer's JSON report.
set limit [expr {[info exists ::env(PROFILE_PATHS)] ? $::env(PROFILE_PATHS) : 20000}]
set slack_max [expr {[info exists ::env(PROFILE_SLACK)] ? $::env(PROFILE_SLACK) : 0}]

grade_role slow
report_checks -path_delay max -scenes SS -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack -fields {net fanout} -format json > $out.setup.json
puts [format "Setup WNS (SS) %10.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "Setup TNS (SS) %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

grade_role fast
report_checks -path_delay min -scenes FF -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack -fields {net fanout} -format json > $out.hold.json
puts [format "Hold WNS (FF)  %10.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts [format "Hold TNS (FF)  %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

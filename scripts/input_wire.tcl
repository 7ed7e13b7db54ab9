# ------------------------------------------------------------------------------
# input_wire.tcl  Input slack, sign-off driver against the wire
# ------------------------------------------------------------------------------

# Inputs
foreach name {PORT_CORNER PORT_ROLE PORT_SDC PORT_SPEF PORT_OUT VIEWS_DEF} {
  if {![info exists ::env($name)]} {
    puts stderr "input_wire: $name is not set"
    exit 1
  }
}
set corner $::env(PORT_CORNER)
set out_dir $::env(PORT_OUT)
file mkdir $out_dir

# Transition at the pin across 100 um of M4 from a BUFx4 (doc/spec.rst 14.1)
set wire_edges {SS {95.1 84.4} TT {76.2 72.3} FF {67.6 66.1}}
if {![dict exists $wire_edges $corner]} {
  puts stderr "input_wire: no wire transition for corner $corner"
  exit 1
}
lassign [dict get $wire_edges $corner] wire_rise wire_fall

source flow/views_design.tcl

# ==============================================================================
# Constraints as the sign-off reads them
# ==============================================================================
# The timer keeps a driving cell over any later input transition, so the
# data inputs' driving cells are held back here and set again for the case
# of the constraints. The clock pins get theirs at once, since the port
# budgets' reference follows the clock arrivals.
set driving_cells {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {
  lappend ::driving_cells $args
  set_driving_cell_now {*}[lrange $args 0 end-1] [get_ports {clk map_clk}]
}

# The budgets' reference pin is taken from the clock arrivals with the
# parasitics, so they are read before the constraints and again after the
# loads, as the sign-off reads them.
read_spef $::env(PORT_SPEF)
set ::SIGNOFF_ROLE $::env(PORT_ROLE)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell
if {![llength $driving_cells]} {
  puts stderr "input_wire: $::env(PORT_SDC) sets no driving cell"
  exit 1
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PORT_SPEF)

set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni {clk map_clk}} {
    lappend data_inputs $name
  }
}

# ==============================================================================
# Slack of each data input
# ==============================================================================
proc input_slacks {ports check} {
  set slacks {}
  foreach port $ports {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 1]
    if {[llength $paths]} {
      dict set slacks $port [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
  }
  return $slacks
}

# The ready input's path shows where the driver's delay falls
proc write_report {path check} {
  report_checks -from [get_ports m_axis_tready] -path_delay $check -format full_clock_expanded \
    -fields {slew cap} -digits 2 > $path
  if {![file exists $path] || [file size $path] < 100} {
    puts stderr "input_wire: no report in $path"
    exit 1
  }
}

# Data at the pin at the budget, with the wire's edge and then the grade's
set_input_transition -rise $wire_rise [get_ports $data_inputs]
set_input_transition -fall $wire_fall [get_ports $data_inputs]
foreach check {max min} {
  dict set wire $check [input_slacks $data_inputs $check]
  write_report [file join $out_dir m_axis_tready_wire_$check.rpt] $check
}

set_input_transition 100 [get_ports $data_inputs]
foreach check {max min} {
  dict set edge_limit $check [input_slacks $data_inputs $check]
}

# The constraints' own environment
foreach call $driving_cells {
  set_driving_cell {*}$call
}
foreach check {max min} {
  dict set lumped $check [input_slacks $data_inputs $check]
  if {![dict size [dict get $lumped $check]]} {
    puts stderr "input_wire: no data input has a timed $check path"
    exit 1
  }
  write_report [file join $out_dir m_axis_tready_lumped_$check.rpt] $check
}

# ==============================================================================
# Tables
# ==============================================================================
foreach check {max min} {
  set file [open [file join $out_dir inputs_$check.txt] w]
  puts $file [format "%-18s %10s %10s %10s %10s %10s" port driver wire change 100ps change]
  set least_slack ""
  set least_wire ""
  set least_edge ""
  foreach port [lsort -dictionary [dict keys [dict get $lumped $check]]] {
    if {![dict exists $wire $check $port] || ![dict exists $edge_limit $check $port]} {
      puts stderr "input_wire: $port lost its $check path at the pin"
      exit 1
    }
    set base [dict get $lumped $check $port]
    set with_wire [dict get $wire $check $port]
    set with_edge [dict get $edge_limit $check $port]
    puts $file [format "%-18s %10.3f %10.3f %10.3f %10.3f %10.3f" $port $base \
      $with_wire [expr {$with_wire - $base}] $with_edge [expr {$with_edge - $base}]]
    foreach {name value} [list least_slack [expr {min($with_wire, $with_edge)}] \
        least_wire [expr {$with_wire - $base}] least_edge [expr {$with_edge - $base}]] {
      if {[set $name] eq "" || $value < [lindex [set $name] 1]} {
        set $name [list $port $value]
      }
    }
  }
  close $file
  puts [format "%s %s, %d inputs: change with the wire at least %.2f ps (%s), with 100 ps %.2f ps (%s), least slack at the pin %.2f ps (%s)" \
    $corner $check [dict size [dict get $lumped $check]] \
    [lindex $least_wire 1] [lindex $least_wire 0] [lindex $least_edge 1] [lindex $least_edge 0] \
    [lindex $least_slack 1] [lindex $least_slack 0]]
}

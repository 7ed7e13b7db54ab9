# ------------------------------------------------------------------------------
# liberty_check.tcl  Port timing of the routed block at one corner
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

source flow/corner_libs.tcl
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# ==============================================================================
# Sign-off constraints, clock ports undriven
# ==============================================================================
# The mode's own SDC is read, with the data ports' driver and load. A clock
# port keeps no driving cell, because the model's arcs count from the edge
# at the pin, where the top delivers its own clock.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set clocked {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend clocked [get_full_name $pin]
    }
  }
  set ports [lmap port [get_ports [lindex $args end]] {
    if {[get_full_name $port] in $clocked} continue
    set port
  }]
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

set ::SIGNOFF_ROLE $::env(CHECK_ROLE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ==============================================================================
# Figures
# ==============================================================================
# Setup and hold count from the data's arrival at its pin to the clock's
# arrival at the register, with the check's own margin. Output delays count
# from the clock edge at the pin. Clock uncertainty and CRPR are the top's.
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc slew {port edge side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  ps [$vertex slew $edge $side]
}

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "# kind port clock edge figure_ps data_slew_ps clock_slew_ps"
set clock_ports {}
foreach clock [all_clocks] {
  set pin [lindex [$clock sources] 0]
  dict set clock_ports [get_name $clock] [get_full_name $pin]
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} continue
  foreach {side kind} {max setup min hold} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $side \
                     -group_path_count 20 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_path_delay]} continue
        set label [list [get_name [$end target_clk]] $kind]
        if {[$end is_path_delay]} {
          lset label 1 path_delay
        }
        set start [[lindex [$end points] 0] arrival]
        set data [expr {[$end data_arrival_time] - $start}]
        if {$side eq "max"} {
          set figure [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set figure [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        if {![dict exists $worst $label] || $figure > [dict get $worst $label]} {
          dict set worst $label $figure
        }
      }
      dict for {label figure} $worst {
        lassign $label clock row
        set clock_port [get_ports [dict get $clock_ports $clock]]
        set related [expr {$side eq "max" ? "min" : "max"}]
        puts $figures [join [list $row $name [dict get $clock_ports $clock] $edge [ps $figure] \
          [slew $port $edge $side] [slew $clock_port rise $related]] \t]
      }
    }
  }
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {side kind} {max output_max min output_min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [sta::find_timing_paths -${edge}_to $port -path_delay $side \
                     -group_path_count 20 -endpoint_path_count 1] {
        set clock [$end source_clk]
        if {$clock eq "NULL"} continue
        set launch [lindex [$clock waveform] 0]
        set figure [expr {[$end data_arrival_time] - $launch}]
        set label [get_name $clock]
        if {![dict exists $worst $label]
            || ($side eq "max") == ($figure > [dict get $worst $label])} {
          dict set worst $label $figure
        }
      }
      dict for {clock figure} $worst {
        set clock_port [get_ports [dict get $clock_ports $clock]]
        puts $figures [join [list $kind $name [dict get $clock_ports $clock] $edge [ps $figure] \
          - [slew $clock_port rise $side]] \t]
      }
    }
  }
}
puts $figures "# end"
close $figures

# ------------------------------------------------------------------------------
# liberty_figures.tcl  Port figures of a timed block, as the model counts
# ------------------------------------------------------------------------------

# Sourced before the SDC is read, for the driver wrapper below, and
# write_port_figures is called once the constraints stand.

# ==============================================================================
# Clock ports undriven
# ==============================================================================
# A clock port keeps no driving cell, because the model's arcs count from
# the edge at the pin, where the top delivers its own clock. The data ports
# keep the sign-off driver.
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
  # A line of the sign-off's effective SDC names one port, which may be a clock
  if {[llength $ports]} {
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
  }
}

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

# The arrival at an input pin, after the top's driver. The sign-off's timer
# gives a path no points, so there it is read from the path's report.
proc pin_arrival {end name} {
  if {![catch {[lindex [$end points] 0] arrival} arrival]} {
    return $arrival
  }
  sta::set_report_path_format full
  sta::set_report_path_digits 6
  sta::redirect_string_begin
  sta::report_path_end $end
  foreach line [split [sta::redirect_string_end] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words end-1 end] eq [list $name (in)]} {
      return [sta::time_ui_sta [lindex $words end-3]]
    }
  }
  error "no arrival at $name in the report of its path"
}

proc write_port_figures {path} {
  set figures [open $path w]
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
          set start [pin_arrival $end $name]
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
          # The sign-off's timer has no source_clk, and there the start
          # point's clock stands in
          if {[catch {$end source_clk} clock]} {
            set clock [sta::get_property $end startpoint_clock]
          }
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
}

# ------------------------------------------------------------------------------
# views_ports.tcl  Input port slews and checks under the sign-off driver
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)

source flow/corner_libs.tcl

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ==============================================================================
# Constraints as sign-off reads them
# ==============================================================================
# The model's SDC keeps the sign-off driver on the data ports and leaves the
# clock ports undriven.
set ::SIGNOFF_ROLE $::env(VIEWS_ROLE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ==============================================================================
# Port slews and checks
# ==============================================================================
# Setup and hold count from the data's arrival at its pin to the clock's
# arrival at the register, with the register's own margin. Ports bounded by
# a path delay alone get no row.
set clock_pins [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set rows [open $::env(VIEWS_PORTS) w]
puts $rows "# port clock kind edge slew_ps figure_ps"
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_pins} continue
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach {side kind} {max setup min hold} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $side \
                     -group_path_count 20 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} continue
        set data [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
        if {$side eq "max"} {
          set figure [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set figure [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        set clock [get_name [$end target_clk]]
        if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
          dict set worst $clock $figure
        }
      }
      set slew [format %.3f [expr {1e12 * [$vertex slew $edge $side]}]]
      dict for {clock figure} $worst {
        puts $rows [join [list $name $clock $kind $edge $slew [format %.3f [expr {1e12 * $figure}]]] \t]
      }
    }
  }
}
close $rows

# ------------------------------------------------------------------------------
# clock_skew.tcl  Insertion and skew at register and memory pins
# ------------------------------------------------------------------------------

# Arrival of the rising edge at a pin, midway between early and late, or
# nothing where the clock does not reach it
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Arrival of the rising edge, midway between early and late, at every register and memory clock pin of
# each clock, one corner at a time. Clock gates are left out, since the tree
# reaches them early on purpose. Prints one line a clock and corner, and
# returns {clock corner first last skew first_memory last_memory}.
proc clock_skew {{corners {SS FF}}} {
  set rows {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    foreach corner $corners {
      set registers {}
      set memories {}
      foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
        if {[string match fakeram* $master]} {
          lappend memories $late
        } else {
          lappend registers $late
        }
      }
      set all [concat $registers $memories]
      if {[info exists ::env(CLOCK_SKEW_VERBOSE)]} {
        puts "registers [tcl::mathfunc::min {*}$registers] - [tcl::mathfunc::max {*}$registers]"
        puts "memories $memories"
      }
      if {![llength $all]} continue
      set first [tcl::mathfunc::min {*}$all]
      set last [tcl::mathfunc::max {*}$all]
      set memory_first [expr {[llength $memories] ? [tcl::mathfunc::min {*}$memories] : 0}]
      set memory_last [expr {[llength $memories] ? [tcl::mathfunc::max {*}$memories] : 0}]
      puts [format "Clock %-8s %-3s registers %5d memories %2d  insertion %6.1f - %6.1f ps  skew %5.1f ps  memories %6.1f - %6.1f ps" \
        $name $corner [llength $registers] [llength $memories] $first $last [expr {$last - $first}] \
        $memory_first $memory_last]
      lappend rows [list $name $corner $first $last [expr {$last - $first}] $memory_first $memory_last]
    }
  }
  return $rows
}

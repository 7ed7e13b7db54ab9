# ------------------------------------------------------------------------------
# clock_tree.tcl  Clock skew, insertion and slew at the slow corner
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set database $::env(CLOCK_DB)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_slew $::env(CLOCK_MAX_SLEW)

proc fail {reason} {
  puts "FAIL clock_tree $reason"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}

# ==============================================================================
# Slow corner libraries
# ==============================================================================
define_corners SS
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set pattern asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/$pattern]] 0]
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

# ==============================================================================
# Database
# ==============================================================================
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]

# The slow grade alone, as sign-off applies it at SS
set ::SIGNOFF_ROLE slow
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Estimates price clock wires on the layer that the tree builder assumed
if {[info exists ::env(CTS_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}

# ==============================================================================
# Parasitics
# ==============================================================================
# Extracted once the nets carry wires, estimated before that
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from [file tail $::env(CLOCK_SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CLOCK_EXTRACTED)
  read_spef $::env(CLOCK_EXTRACTED)
  set parasitics "extracted"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ==============================================================================
# Sinks and their polarity
# ==============================================================================
# A sink behind an odd number of inverters takes the root's rising edge as
# a falling one, so its fall arrival is the one that counts.
set inverted_nets [dict create]
proc inverted {net} {
  global inverted_nets
  if {[dict exists $inverted_nets $net]} {
    return [dict get $inverted_nets $net]
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set result [inverted [$term getNet]]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set result [expr {!$result}]
    }
  }
  dict set inverted_nets $net $result
  return $result
}

set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] \
  -filter "direction == input && name == clk"]

set worst_skew 0.0
set worst_insertion 0.0
set clock_count 0
puts "clock_tree  corner SS, slow grade, parasitics $parasitics"
puts [format "%-10s %7s %7s %12s %12s %10s  %s" clock sinks macros earliest_ps latest_ps skew_ps \
  "earliest and latest sink"]
foreach clock [split $::env(CLOCK_NAMES)] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  incr clock_count
  # Memory clock pins are added where the register list lacks them
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach pin $macro_pins {
    if {[lsearch -exact [get_property -quiet $pin clocks] [get_clocks $clock]] >= 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set sinks [dict values $sinks]
  set macros 0
  foreach pin $sinks {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      incr macros
    }
  }
  if {[llength $sinks] == 0} {
    fail "clock $clock reaches no register"
  }

  set earliest {}
  set latest {}
  foreach pin $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set edge [expr {[inverted $net] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-10s %7d %7d %12.1f %12.1f %10.1f  %s %s" $clock [llength $sinks] $macros \
    $earliest $latest $skew $earliest_pin $latest_pin]
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_insertion [expr {max($worst_insertion, $latest)}]
}
if {$clock_count == 0} {
  fail "none of the clocks $::env(CLOCK_NAMES) is defined"
}

# ==============================================================================
# Clock slew
# ==============================================================================
# Every pin of the clock networks, from the ports through buffers, inverters
# and gates to the sinks. The grade's clock limit holds at every corner, and
# the slow corner gives the slowest edges.
set front [get_nets -of_objects [get_ports $::env(CLOCK_NAMES)]]
set seen {}
set worst_slew 0.0
set worst_slew_pin ""
set slow_pins 0
set clock_pins 0
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach pin [get_pins -quiet -of_objects $net] {
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$slew > $max_slew} {
      incr slow_pins
    }
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [get_property $cell ref_name]]} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne "" && [get_full_name $next] ni $seen} {
        lappend seen [get_full_name $next]
        lappend front $next
      }
    }
  }
}
if {$clock_pins == 0} {
  fail "no pin found on the clock networks"
}
puts [format "clock slew  %d pins, worst %.1f ps at %s, %d over %s ps" \
  $clock_pins $worst_slew $worst_slew_pin $slow_pins $max_slew]

# ==============================================================================
# Verdict
# ==============================================================================
set passed [expr {$worst_skew <= $max_skew && $worst_insertion <= $max_insertion && $slow_pins == 0}]
set marker [expr {$parasitics eq "extracted" || [string match "read*" $parasitics] ? "" : " (estimated parasitics)"}]
puts [format "%s clock_tree skew %.1f ps (max %s), insertion %.1f ps (max %s), slew %.1f ps (max %s)%s" \
  [expr {$passed ? "PASS" : "FAIL"}] $worst_skew $max_skew $worst_insertion $max_insertion \
  $worst_slew $max_slew $marker]
exit [expr {$passed ? 0 : 1}]

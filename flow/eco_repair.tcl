# ------------------------------------------------------------------------------
# eco_repair.tcl  Transition repair of a routed ECO on spares
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(ECO_PATCH_DB)

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_SDC_FILE)
source flow/timing.tcl
source flow/repair.tcl
source $::env(PNR_HOOKS)
source flow/scan_chains.tcl
source flow/clock_trunk.tcl
source flow/eco_classes.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set reports $::env(ECO_REPORTS)
set started [clock milliseconds]

# ==============================================================================
# Routing
# ==============================================================================
eco_routing_layers $block

# Only the nets whose pins changed lose their wires
proc reroute {nets round} {
  global reports
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_repair_drc_$round.rpt -verbose 0
}

# ==============================================================================
# Timing
# ==============================================================================
# The flow's constraints leave scan_en free, so the functional and the shift
# paths are timed together at the functional clock, which is stricter than
# shift mode's own. Setup is read at SS and hold at FF, each under its own
# corner's grade, on extracted wires.
proc time_layout {} {
  global reports
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $reports/eco_repair.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $reports/eco_repair.spef
  }
}

# Pins over the data transition limit at SS, with their slews in ps
proc slow_pins {} {
  grade_role slow
  with_output_to_variable text {report_check_types -max_slew -violators -scenes SS -digits 2}
  grade_role all
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      if {![dict exists $pins $pin]} {
        dict set pins $pin $slew
      }
    }
  }
  return $pins
}

proc pin_net {pin} {
  global block
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  if {$net eq "NULL"} {
    error "slow pin $pin has no net"
  }
  return $net
}

# Worst setup slack at SS and hold slack at FF through a list of nets, in ps
proc slack_through {nets} {
  set names [lmap net $nets {$net getName}]
  set result {}
  foreach {role scene delay} {slow SS max fast FF min} {
    grade_role $role
    set ends [find_timing_paths -through [get_nets $names] -path_delay $delay -scenes $scene \
      -group_path_count 1 -sort_by_slack]
    set worst 1e6
    foreach end $ends {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
    lappend result $worst
  }
  grade_role all
  return $result
}

# ==============================================================================
# Free spares
# ==============================================================================
# A spare is free while its output is open. A buffer, or an inverter with a
# NAND2 or NOR2 of both inputs joined, can split a net.
proc centre {inst} {
  global unit
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc term_centre {term} {
  centre [$term getInst]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

set repeater_name {^spare_\d+_(buf|bufx4|inv|nand2|nor2)_\d+$}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp $repeater_name [$inst getName] -> kind]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  dict lappend free $kind $inst
}

proc nearest_free {kinds point {excluded {}}} {
  global free
  set best ""
  set best_distance 1e12
  foreach kind $kinds {
    if {![dict exists $free $kind]} continue
    foreach inst [dict get $free $kind] {
      if {$inst in $excluded} continue
      set reach [distance [centre $inst] $point]
      if {$reach < $best_distance} {
        set best $inst
        set best_distance $reach
      }
    }
  }
  list $best $best_distance
}

proc take {inst} {
  global free
  dict for {kind list} $free {
    dict set free $kind [lsearch -all -inline -not -exact $list $inst]
  }
}

proc give_back {inst} {
  global free repeater_name
  regexp $repeater_name [$inst getName] -> kind
  dict lappend free $kind $inst
}

# ==============================================================================
# Splits
# ==============================================================================
# A split moves some loads of a slow net onto a spare repeater that the net
# drives. Scan inputs and every load of a base driver other than the patch's
# own stay on the driver. Where a weak driver or a base driver carries the
# net, the repeater goes next to it; otherwise it halves the way to the loads
# it takes. An inverter pair is used where no buffer lies within
# ECO_PAIR_REACH of the best buffer's distance.
proc is_patch_load {term} {
  eco_is_spare [$term getInst]
}

proc weak_driver {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  expr {![eco_is_spare $inst] || [regexp {^(SDF|DFF)} $master] || [regexp {x1(_|$)} $master]}
}

proc plan_split {net} {
  set source [eco_driver_term $net]
  if {$source eq ""} {
    return ""
  }
  set from [term_centre $source]
  set base_driver [expr {![eco_is_spare [$source getInst]]}]
  set moved {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT" || [scan_input $term]} continue
    if {$base_driver && ![is_patch_load $term]} continue
    lappend moved $term
  }
  if {[llength $moved] == 0} {
    return ""
  }
  set far 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach term $moved {
    set point [term_centre $term]
    set far [expr {max($far, [distance $point $from])}]
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centroid [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
  set near_driver [expr {$base_driver || [weak_driver $source]}]

  # Best free repeater by the longer of its two wires. A weak driver takes
  # the small buffer first, a long wire the large one, and a pair of
  # inverters costs ECO_PAIR_REACH more.
  global free
  set best ""
  set best_cost 1e12
  set penalties [expr {$near_driver ? {bufx4 0 buf 4 inv 8} : {buf 0 bufx4 4 inv 8}}]
  foreach {kind penalty} $penalties {
    if {![dict exists $free $kind]} continue
    foreach inst [dict get $free $kind] {
      set place [centre $inst]
      set to_driver [distance $place $from]
      if {$to_driver > $::env(ECO_REPAIR_REACH)} continue
      set to_loads 0.0
      foreach term $moved {
        set to_loads [expr {max($to_loads, [distance $place [term_centre $term]])}]
      }
      set cost [expr {($near_driver ? 3.0 * $to_driver + $to_loads : max($to_driver, $to_loads)) + $penalty}]
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  set partner ""
  if {[string match *_inv_* [$best getName]]} {
    lassign [nearest_free {nand2 nor2} [centre $best]] partner partner_distance
    if {$partner eq "" || $partner_distance > $::env(ECO_PAIR_REACH)} {
      return ""
    }
  }
  list $net $source $moved $best $partner
}

set split_count 0
proc apply_split {plan} {
  global block split_count
  lassign $plan net source moved first partner
  incr split_count
  set name "eco_repair_$split_count"
  set output [odb::dbNet_create $block $name]
  set old_inputs {}
  foreach inst [concat $first $partner] {
    if {$inst eq ""} continue
    take $inst
    foreach term [$inst getITerms] {
      if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} {
        lappend old_inputs $term [$term getNet]
      }
    }
  }
  set touched [list $net $output]
  if {$partner eq ""} {
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $output
  } else {
    set middle [odb::dbNet_create $block ${name}_mid]
    lappend touched $middle
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    foreach pin {A B} {
      [$partner findITerm $pin] disconnect
      [$partner findITerm $pin] connect $middle
    }
    [$partner findITerm Y] connect $output
  }
  foreach term $moved {
    $term disconnect
    $term connect $output
  }
  return [list $plan $touched $old_inputs]
}

# Back to the net as it was, with the spares' inputs on their tie nets
proc undo_split {applied} {
  lassign $applied plan touched old_inputs
  lassign $plan net source moved first partner
  foreach term $moved {
    $term disconnect
    $term connect $net
  }
  foreach inst [concat $first $partner] {
    if {$inst eq ""} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getIoType] ne "POWER" && [$term getIoType] ne "GROUND"} {
        $term disconnect
      }
    }
    give_back $inst
  }
  foreach {term tie} $old_inputs {
    $term connect $tie
  }
  foreach extra [lrange $touched 1 end] {
    odb::dbNet_destroy $extra
  }
  return $net
}

# ==============================================================================
# Rounds
# ==============================================================================
# Each round splits every slow net once, routes and times the result, and
# keeps a split only where its nets have fewer slow pins than before and
# setup and hold through them stay at zero or above, or no worse where they
# were below. The rest are undone. Rounds go on while the count falls.
set held [eco_lift_holds $block]

time_layout
set pins [slow_pins]
set first_count [dict size $pins]
puts "Repair start   [dict size $pins] pins over the limit at SS"
set kept_total 0
set rerouted [dict create]
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set count_before [dict size $pins]
  if {$count_before == 0} break

  # Slow pins and slacks by net, before the round
  set by_net [dict create]
  dict for {pin slew} $pins {
    set net [pin_net $pin]
    dict lappend by_net [$net getName] $pin
  }
  set applied {}
  set before [dict create]
  dict for {name net_pins} $by_net {
    set net [$block findNet $name]
    set plan [plan_split $net]
    if {$plan eq ""} {
      puts "Round $round       $name: no free repeater within reach"
      continue
    }
    dict set before $name [list [llength $net_pins] {*}[slack_through [list $net]]]
    lappend applied [apply_split $plan]
  }
  if {[llength $applied] == 0} break

  set nets {}
  foreach entry $applied {
    lappend nets {*}[lindex $entry 1]
  }
  reroute $nets $round
  time_layout
  set pins [slow_pins]

  # Judge each split on its own nets
  set slow_by_net [dict create]
  dict for {pin slew} $pins {
    dict incr slow_by_net [[pin_net $pin] getName]
  }
  set undone {}
  set kept 0
  foreach entry $applied {
    lassign $entry plan touched
    set name [[lindex $plan 0] getName]
    lassign [dict get $before $name] count setup hold
    set count_after 0
    foreach net $touched {
      if {[dict exists $slow_by_net [$net getName]]} {
        incr count_after [dict get $slow_by_net [$net getName]]
      }
    }
    lassign [slack_through $touched] setup_after hold_after
    set keep [expr {$count_after < $count
                    && $setup_after >= min(0.0, $setup) && $hold_after >= min(0.0, $hold)}]
    puts [format "Round %d       %-28s pins %2d to %2d, setup %7.1f to %7.1f ps, hold %6.1f to %6.1f ps, %s" \
      $round $name $count $count_after $setup $setup_after $hold $hold_after [expr {$keep ? "kept" : "undone"}]]
    if {$keep} {
      incr kept
    } else {
      lappend undone [undo_split $entry]
    }
  }
  incr kept_total $kept
  foreach entry $applied {
    if {[lindex $entry 0 0] ni $undone} {
      foreach net [lindex $entry 1] {
        dict set rerouted [$net getName] 1
      }
    }
  }
  if {[llength $undone]} {
    reroute $undone ${round}_undo
    time_layout
    set pins [slow_pins]
  }
  puts "Round $round       [dict size $pins] pins over the limit, $kept splits kept, [llength $undone] undone"
  if {$kept == 0 || [dict size $pins] >= $count_before} break
}

foreach object $held {
  $object setDoNotTouch 1
}

# ==============================================================================
# What is left
# ==============================================================================
set channel [open $reports/eco_repair_left.txt w]
puts $channel "# pins over the data transition limit at SS after the ECO's repair, by cause"
eco_class_table $channel $pins
close $channel
set by_class [dict create]
dict for {pin slew} $pins {
  dict incr by_class [eco_net_class [pin_net $pin]]
}
puts "Repair end     [dict size $pins] pins over the limit at SS (from $first_count), $kept_total splits kept"
dict for {class count} $by_class {
  puts [format "Left           %-10s %3d" $class $count]
}
grade_role slow
puts [format "Repair setup   %.1f ps (SS)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
grade_role fast
puts [format "Repair hold    %.1f ps (FF)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
grade_role all
puts [format "Repair wall    %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]


# Spares in use, the patch's and the repair's
set used [dict create]
set channel [open $reports/spares_used.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(spare_\S+)} $line -> name]} {
    dict set used $name 1
  }
}
close $channel
foreach inst [$block getInsts] {
  if {[regexp $repeater_name [$inst getName]]
      && [[$inst findITerm Y] getNet] ne "NULL"} {
    dict set used [$inst getName] 1
  }
}
set channel [open $reports/spares_used.txt w]
puts $channel "# spare cells that the ECO uses, written by flow/spare_eco.tcl and flow/eco_repair.tcl"
set by_master [dict create]
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts $channel [format "%-24s %-22s %8.2f %8.2f" $name [[$inst getMaster] getName] $x $y]
  dict incr by_master [[$inst getMaster] getName]
}
close $channel
dict for {master count} $by_master {
  puts [format "Spares used    %-24s %3d" $master $count]
}

# Nets rerouted, the patch's and the repair's
set channel [open $reports/nets_touched.txt]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set rerouted $line 1
  }
}
close $channel
set channel [open $reports/nets_touched.txt w]
puts $channel "# nets whose pins the ECO changed, written by flow/spare_eco.tcl and flow/eco_repair.tcl"
foreach name [lsort [dict keys $rerouted]] {
  puts $channel $name
}
close $channel
puts "Nets touched   [dict size $rerouted]"

# The patch's own paths: every net that the ECO rerouted
set patch_nets {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend patch_nets $net
  }
}
lassign [slack_through $patch_nets] setup hold
set worst_slew 0.0
set worst_pin ""
grade_role slow
foreach net $patch_nets {
  with_output_to_variable text {report_check_types -max_slew -scenes SS -net [$net getName] -digits 2}
  if {[regexp -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $text -> pin slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
}
grade_role all
puts [format "Patch paths    setup %.1f ps (SS), hold %.1f ps (FF), worst transition %.1f ps at %s, %d nets" \
  $setup $hold $worst_slew $worst_pin [llength $patch_nets]]

check_antennas -report_file $reports/eco_repair_antenna.rpt
global_connect
write_db $::env(ECO_RESULTS)/eco.odb
write_def $::env(ECO_RESULTS)/final.def

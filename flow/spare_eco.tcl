# ------------------------------------------------------------------------------
# spare_eco.tcl  Metal-only ECO on the spare cells
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(ECO_BASE_DB)

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_SDC_FILE)
source flow/timing.tcl
source $::env(PNR_HOOKS)
source flow/scan_chains.tcl
source flow/clock_trunk.tcl
source flow/eco_classes.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set started [clock milliseconds]

# ==============================================================================
# Patch
# ==============================================================================
# The ports of the patch are pins of the base, and its gates are spare
# functions. A port on a register that the base lacks is a spare flop.
proc read_lines {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] "\n"] {
    expr {[string match "#*" $line] || [string trim $line] eq "" ? [continue] : $line}
  }]
  close $channel
  return $lines
}

set inputs [dict create]
set outputs [dict create]
set registers {}
foreach line [read_lines $::env(ECO_PORTS)] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    input    { dict set inputs [lindex $words 1] [lrange $words 2 end] }
    output   { dict set outputs [lindex $words 1] [lrange $words 2 end] }
    register { lappend registers [lindex $words 1] }
    default  { error "unknown line in $::env(ECO_PORTS): $line" }
  }
}

set gates {}
set aliases [dict create]
foreach line [read_lines $::env(ECO_GATES)] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      set pins [dict create]
      foreach pair [lrange $words 2 end] {
        lassign [split $pair =] pin signal
        dict set pins $pin $signal
      }
      lappend gates [list [lindex $words 1] $pins]
    }
    wire    { dict set aliases [lindex $words 1] [lindex $words 2] }
    default { error "unknown line in $::env(ECO_GATES): $line" }
  }
}
puts "Patch          [llength $gates] gates, [dict size $inputs] inputs, [dict size $outputs] outputs, [llength $registers] new registers"

# ==============================================================================
# Free spares
# ==============================================================================
# A spare is free while its output is open, and a spare flop while its D
# pin is on its cluster's tie net. The new registers are on clk, so only
# the spare flops of clk are offered.
proc centre {inst} {
  global unit
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}


set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+?)_\d+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![string match spare_*_low [[[$inst findITerm D] getNet] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
  } else {
    set output [$inst findITerm [expr {[string match TIE* $master] ? "L" : "Y"}]]
    if {[$output getNet] ne "NULL"} continue
  }
  dict lappend free $master $inst
}

# ==============================================================================
# Places of the patch
# ==============================================================================
# Each signal lists the nodes (gates by index, new registers by name) and
# the fixed pins of the base that it joins, and its driver. An inverter may
# also be built from a free NAND2 or NOR2 with both inputs joined.
proc signal_of {name} {
  global aliases
  while {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  return $name
}

proc reference_term {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    pin   { return [[$block findInst $name] findITerm $pin] }
    loads { return [[$block findInst $name] findITerm $pin] }
    port  { return [$block findBTerm $name] }
    new   { return "" }
  }
  error "unknown reference $reference"
}

proc term_centre {term} {
  global unit
  if {[$term getTypeName] eq "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
  }
  return [centre [$term getInst]]
}

set nodes {}
set fixed [dict create]
set members [dict create]
set drivers [dict create]
set node_signals [dict create]
set node_inputs [dict create]
set node_output [dict create]
for {set index 0} {$index < [llength $gates]} {incr index} {
  lappend nodes gate$index
  dict set node_inputs gate$index {}
  dict for {pin signal} [lindex $gates $index 1] {
    set signal [signal_of $signal]
    dict lappend members $signal gate$index
    dict lappend node_signals gate$index $signal
    if {$pin eq "Y"} {
      dict set drivers $signal gate$index
      dict set node_output gate$index $signal
    } else {
      dict lappend node_inputs gate$index $signal
    }
  }
}
foreach register $registers {
  lappend nodes $register
}
dict for {port reference} $inputs {
  set signal [signal_of $port]
  lassign $reference kind name pin
  if {$kind eq "new"} {
    dict lappend members $signal $name
    dict lappend node_signals $name $signal
    dict set drivers $signal $name
    dict set node_output $name $signal
  } else {
    set term [reference_term $reference]
    dict lappend fixed $signal [term_centre $term]
    dict set drivers $signal fixed
  }
}
dict for {port reference} $outputs {
  set signal [signal_of $port]
  lassign $reference kind name pin
  if {$kind eq "new"} {
    dict lappend members $signal $name
    dict lappend node_signals $name $signal
  } elseif {$kind eq "loads"} {
    foreach term [[[reference_term $reference] getNet] getITerms] {
      if {[$term getIoType] eq "INPUT" && ![scan_input $term]} {
        dict lappend fixed $signal [term_centre $term]
      }
    }
  } else {
    dict lappend fixed $signal [term_centre [reference_term $reference]]
  }
}
foreach signal [dict keys $members] {
  dict set members $signal [lsort -unique [dict get $members $signal]]
}
foreach node [dict keys $node_signals] {
  dict set node_signals $node [lsort -unique [dict get $node_signals $node]]
}

# Taps: the base often carries a value the patch reads on several nets of
# one tree of buffers and inverters, which repair put in. The tree is taken
# from its root, the output of the logic gate or register ahead of it, and
# every net of it that carries the value in the same polarity is a tap.
# Each gate pin reads the tap that costs least, counting ECO_TAP_LEVEL um
# for every repeater between the root and the tap, since each adds some
# 50 ps at SS to the patch's path.
proc repeater_kind {inst} {
  if {[string match spare_* [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

proc taps_of {net} {
  set root $net
  set inverted 0
  while 1 {
    set source [driver $root]
    if {$source eq "NULL" || [$source getTypeName] ne "dbITerm"} break
    set kind [repeater_kind [$source getInst]]
    if {$kind eq ""} break
    set root [[[$source getInst] findITerm A] getNet]
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
  }

  set found {}
  set pending [list $root $inverted 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current inverted depth]
    if {[$current getName] in $seen} continue
    lappend seen [$current getName]
    if {!$inverted} {
      set source [driver $current]
      if {$source ne "NULL"} {
        lappend found [list $current {*}[term_centre $source] $depth]
      }
    }
    foreach term [$current getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set kind [repeater_kind [$term getInst]]
      if {$kind eq "buffer"} {
        lappend pending [[[$term getInst] findITerm Y] getNet] $inverted [expr {$depth + 1}]
      } elseif {$kind eq "inverter"} {
        lappend pending [[[$term getInst] findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]
      }
    }
  }
  return $found
}

proc tap_cost {tap x y} {
  lassign $tap net tap_x tap_y depth
  expr {abs($tap_x - $x) + abs($tap_y - $y) + $::env(ECO_TAP_LEVEL) * $depth}
}

proc nearest_tap {signal x y} {
  global taps
  set best ""
  set best_cost 1e12
  foreach tap [dict get $taps $signal] {
    set cost [tap_cost $tap $x $y]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# A register whose loads the patch takes over carries the new value behind
# them, so its own output net is its only tap.
set spliced {}
dict for {port reference} $outputs {
  lassign $reference kind name pin
  if {$kind eq "loads"} {
    lappend spliced [[[reference_term $reference] getNet] getName]
  }
}
set taps [dict create]
dict for {port reference} $inputs {
  lassign $reference kind name pin
  if {$kind ne "pin"} continue
  set signal [signal_of $port]
  set net [[reference_term $reference] getNet]
  if {[$net getName] in $spliced} {
    dict set taps $signal [list [list $net {*}[term_centre [driver $net]] 0]]
  } else {
    dict set taps $signal [taps_of $net]
  }
  dict unset fixed $signal
}
set tap_count [tcl::mathop::+ {*}[lmap list [dict values $taps] {llength $list}]]

# A value of the base that reaches its tap late leaves the patch less of the
# cycle. Each signal's lateness is the base's latest arrival at its nearest
# tap to the root, less the clock's arrival at the free spare flops, and is
# counted as ECO_TAP_ARRIVAL_WEIGHT um a ps in the patch's longest path. On
# the 3.1 base the configuration decode behind the held input registers
# reached its tap 325 ps after the clock, and a patch that ignored it put the
# new register 230 um away at the far end of the path.
estimate_parasitics -placement
set latencies {}
foreach inst [concat {*}[lmap master [dict keys $free] {
    expr {[string match SDFH* $master] ? [dict get $free $master] : {}}}]] {
  lappend latencies [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set lateness [dict create]
dict for {signal list} $taps {
  set root [lindex [lsort -integer -index 3 $list] 0]
  set source [driver [lindex $root 0]]
  set late 0.0
  if {[$source getTypeName] eq "dbITerm"} {
    set pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    set late [expr {max(0.0, [get_property $pin arrival_max] - $latency)}]
  }
  dict set lateness $signal [expr {$::env(ECO_TAP_ARRIVAL_WEIGHT) * $late}]
}
puts [format "Patch lateness latest tap %.0f ps after the clock" [tcl::mathfunc::max {*}[dict values $lateness]]]
puts "Patch taps     $tap_count nets for [dict size $taps] inputs of the base"

proc node_masters {node} {
  global gates spare_flop spare_masters
  if {![string match gate* $node]} {
    return [list $spare_flop]
  }
  set master [lindex $gates [string range $node 4 end] 0]
  if {[string match INV* $master]} {
    return [concat [list $master] [lsearch -all -inline -glob $spare_masters NAND2*] \
      [lsearch -all -inline -glob $spare_masters NOR2*]]
  }
  return [list $master]
}
set spare_flop [lindex [dict keys $free] [lsearch -glob [dict keys $free] SDFH*]]
set spare_masters [dict keys $free]

# Cost of a signal: its half perimeter, and a heavy price on the stretch of
# wire beyond ECO_BUFFER_SPAN that a spare gate or flop would have to drive.
# The price puts a new register beside the loads of its output, since they
# are many, and leaves the one long wire on its data input, which has a
# whole clock to arrive.
proc signal_cost {signal} {
  global members fixed place drivers taps
  if {[dict exists $taps $signal]} {
    set cost 0.0
    foreach node [dict get $members $signal] {
      lassign [dict get $place $node] x y
      set reach [tap_cost [nearest_tap $signal $x $y] $x $y]
      set cost [expr {$cost + $reach + 10.0 * max(0.0, $reach - $::env(ECO_BUFFER_SPAN))}]
    }
    return $cost
  }
  set points {}
  foreach node [dict get $members $signal] {
    lappend points [dict get $place $node]
  }
  if {[dict exists $fixed $signal]} {
    lappend points {*}[dict get $fixed $signal]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set cost [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set driver [expr {[dict exists $drivers $signal] ? [dict get $drivers $signal] : "fixed"}]
  if {$driver ne "fixed"} {
    lassign [dict get $place $driver] driver_x driver_y
    foreach point $points {
      set reach [expr {abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y)}]
      if {$reach > $::env(ECO_BUFFER_SPAN)} {
        set cost [expr {$cost + 10.0 * ($reach - $::env(ECO_BUFFER_SPAN))}]
      }
    }
  }
  return $cost
}

proc node_cost {node} {
  global node_signals
  set cost 0.0
  foreach signal [dict get $node_signals $node] {
    set cost [expr {$cost + [signal_cost $signal]}]
  }
  return $cost
}

# Longest path of the patch in um: wire from a tap or a new register's
# output through the gates to the loads or to a new register's input, with
# ECO_GATE_LENGTH for each gate. A new register's input counts like any
# other end, because a tap on its fan-in can arrive late in the base (the
# 2.1 base's write decode reached the patch at 857 ps, and the path back to
# the new register then wandered 359 um). The improvement below weighs the
# path with ECO_PATH_WEIGHT, since the cost of the signals alone lets a path
# wander from cluster to cluster.
set order {}
set visiting [dict create]
proc visit {node} {
  global order visiting node_inputs drivers
  if {[dict exists $visiting $node]} return
  dict set visiting $node 1
  if {[dict exists $node_inputs $node]} {
    foreach signal [dict get $node_inputs $node] {
      if {[dict exists $drivers $signal] && [dict get $drivers $signal] ne "fixed"} {
        visit [dict get $drivers $signal]
      }
    }
  }
  lappend order $node
}
foreach node $nodes {
  visit $node
}

proc path_length {} {
  global order node_inputs node_output drivers place taps fixed members registers lateness
  set arrival [dict create]
  set longest 0.0
  foreach node $order {
    lassign [dict get $place $node] x y
    set latest 0.0
    if {[dict exists $node_inputs $node]} {
      foreach signal [dict get $node_inputs $node] {
        if {[dict exists $taps $signal]} {
          set at [expr {[tap_cost [nearest_tap $signal $x $y] $x $y] + [dict get $lateness $signal]}]
        } elseif {[dict exists $drivers $signal] && [dict get $drivers $signal] ne "fixed"} {
          set source [dict get $drivers $signal]
          lassign [dict get $place $source] source_x source_y
          set launched [expr {[dict exists $arrival $source] ? [dict get $arrival $source] : 0.0}]
          set at [expr {$launched + abs($source_x - $x) + abs($source_y - $y)}]
        } else {
          set at 0.0
        }
        set latest [expr {max($latest, $at)}]
      }
      if {$node ni $registers} {
        set latest [expr {$latest + $::env(ECO_GATE_LENGTH)}]
      }
    }
    if {$node in $registers} {
      set longest [expr {max($longest, $latest)}]
      set latest 0.0
    }
    dict set arrival $node $latest
    if {![dict exists $node_output $node]} continue
    set signal [dict get $node_output $node]
    set reach 0.0
    foreach other [dict get $members $signal] {
      if {$other eq $node || ![string match gate* $other]} continue
      lassign [dict get $place $other] other_x other_y
      set reach [expr {max($reach, abs($other_x - $x) + abs($other_y - $y))}]
    }
    if {[dict exists $fixed $signal]} {
      foreach point [dict get $fixed $signal] {
        set reach [expr {max($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
    }
    set longest [expr {max($longest, $latest + $reach)}]
  }
  return $longest
}

# Start: every node on the mean place of the fixed pins
set place [dict create]
set all_fixed [concat {*}[dict values $fixed]]
foreach list [dict values $taps] {
  foreach tap $list {
    lappend all_fixed [lrange $tap 1 2]
  }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 0}]] / [llength $all_fixed]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 1}]] / [llength $all_fixed]}]
foreach node $nodes {
  dict set place $node [list $start_x $start_y]
}

# Pull: each node to the weighted mean of what its signals join, a signal of
# n pins weighing 1/(n-1) as in a clique
proc relax {rounds} {
  global nodes members fixed place chosen node_signals taps
  for {set round 0} {$round < $rounds} {incr round} {
    foreach node $nodes {
      if {[dict exists $chosen $node]} continue
      set sum_x 0.0
      set sum_y 0.0
      set weight_sum 0.0
      foreach signal [dict get $node_signals $node] {
        set points {}
        if {[dict exists $taps $signal]} {
          lassign [dict get $place $node] x y
          set tap [nearest_tap $signal $x $y]
          set sum_x [expr {$sum_x + [lindex $tap 1]}]
          set sum_y [expr {$sum_y + [lindex $tap 2]}]
          set weight_sum [expr {$weight_sum + 1.0}]
          continue
        }
        foreach other [dict get $members $signal] {
          if {$other ne $node} {
            lappend points [dict get $place $other]
          }
        }
        if {[dict exists $fixed $signal]} {
          lappend points {*}[dict get $fixed $signal]
        }
        if {[llength $points] == 0} continue
        set weight [expr {1.0 / [llength $points]}]
        foreach point $points {
          set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
          set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
          set weight_sum [expr {$weight_sum + $weight}]
        }
      }
      if {$weight_sum > 0} {
        dict set place $node [list [expr {$sum_x / $weight_sum}] [expr {$sum_y / $weight_sum}]]
      }
    }
  }
}

proc nearest_free {masters x y} {
  global free
  set best ""
  set best_distance 1e12
  foreach master $masters {
    if {![dict exists $free $master]} continue
    foreach inst [dict get $free $master] {
      lassign [centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  list $best $best_distance
}

proc claim {inst} {
  global free
  set master [[$inst getMaster] getName]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
}

proc release {inst} {
  global free
  dict lappend free [[$inst getMaster] getName] $inst
}

# ==============================================================================
# Routing
# ==============================================================================
# The clock nets above the leaves keep their layers, and the incremental
# global route follows every change from here on. Only the nets whose pins
# changed lose their wires.
eco_routing_layers $block
global_route -start_incremental
set held [eco_lift_holds $block]

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Reach of a driver before its slew passes the limit: a spare or a larger
# repeater of the base carries ECO_BUFFER_SPAN, and a flop or a gate of the
# base only ECO_WEAK_SPAN, since the base sized those for their own loads.
proc driver_span {source} {
  if {[$source getTypeName] ne "dbITerm"} {
    return $::env(ECO_WEAK_SPAN)
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]
      || [regexp {^(BUF|INV)x([2-9]|1[0-9]|2[0-9])} $master]} {
    return $::env(ECO_BUFFER_SPAN)
  }
  return $::env(ECO_WEAK_SPAN)
}

# A repeater from input to output near a point: the nearest free spare
# buffer of the masters given, or where that lies further than
# ECO_PAIR_REACH and a cluster nearer has an inverter and a free NAND2 or
# NOR2, the two as a pair. A base without the tap buffer uses the long one.
proc repeat {input output x y middle_name masters} {
  global free block used
  set buffer ""
  foreach master $masters {
    lassign [nearest_free [list $master] $x $y] buffer buffer_distance
    if {$buffer ne "" && $buffer_distance <= $::env(ECO_PAIR_REACH)} break
  }
  if {$buffer eq ""} {
    lassign [nearest_free $masters $x $y] buffer buffer_distance
  }
  lassign [nearest_free [lsearch -all -inline -glob [dict keys $free] INV*] $x $y] inverter inverter_distance
  set pair ""
  if {$inverter ne "" && ($buffer eq "" || $buffer_distance > $::env(ECO_PAIR_REACH))
      && $inverter_distance < $buffer_distance} {
    lassign [centre $inverter] inverter_x inverter_y
    set masters [concat [lsearch -all -inline -glob [dict keys $free] NAND2*] \
      [lsearch -all -inline -glob [dict keys $free] NOR2*]]
    lassign [nearest_free $masters $inverter_x $inverter_y] pair pair_distance
    if {$pair ne "" && $pair_distance > $::env(ECO_PAIR_REACH)} {
      set pair ""
    }
  }
  if {$pair eq ""} {
    if {$buffer eq ""} {
      error "no free spare buffer left for a repeater"
    }
    claim $buffer
    lappend used [$buffer getName]
    connect_cell $buffer [dict create A $input Y $output]
    return
  }
  claim $inverter
  claim $pair
  lappend used [$inverter getName] [$pair getName]
  set middle [odb::dbNet_create $block $middle_name]
  connect_cell $inverter [dict create A $input Y $middle]
  connect_cell $pair [dict create A $middle B $middle Y $output]
}

proc connect_cell {inst pins} {
  dict for {pin net} $pins {
    set term [$inst findITerm $pin]
    touch [$term getNet]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $net
    touch $net
  }
}

set used {}

# Choice: the unplaced node nearest to a free spare that fits takes it, and
# the rest are pulled again
set chosen [dict create]
relax 40
while {[dict size $chosen] < [llength $nodes]} {
  set best ""
  set best_distance 1e12
  foreach node $nodes {
    if {[dict exists $chosen $node]} continue
    lassign [dict get $place $node] x y
    lassign [nearest_free [node_masters $node] $x $y] inst distance
    if {$inst ne "" && $distance < $best_distance} {
      set best $node
      set best_inst $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare left for the patch"
  }
  claim $best_inst
  dict set chosen $best $best_inst
  dict set place $best [centre $best_inst]
  relax 10
}

# Improvement: each node tries the free spares that fit within ECO_SEARCH of
# its place, and moves where its signals cost least
set moves 0
for {set pass 0} {$pass < 6} {incr pass} {
  set moved 0
  foreach node $nodes {
    set current [dict get $chosen $node]
    set best_cost [expr {[node_cost $node] + $::env(ECO_PATH_WEIGHT) * [path_length]}]
    set best $current
    lassign [dict get $place $node] x y
    foreach master [node_masters $node] {
      if {![dict exists $free $master]} continue
      foreach inst [dict get $free $master] {
        lassign [centre $inst] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) > $::env(ECO_SEARCH)} continue
        dict set place $node [list $spare_x $spare_y]
        set cost [expr {[node_cost $node] + $::env(ECO_PATH_WEIGHT) * [path_length]}]
        if {$cost < $best_cost - 0.01} {
          set best_cost $cost
          set best $inst
        }
      }
    }
    dict set place $node [centre $best]
    if {$best ne $current} {
      release $current
      claim $best
      dict set chosen $node $best
      incr moved
    }
  }
  incr moves $moved
  if {$moved == 0} break
}
set total 0.0
foreach signal [dict keys $members] {
  set total [expr {$total + [signal_cost $signal]}]
}
puts [format "Patch places   %d moves, cost %.0f, longest path %.0f um" $moves $total [path_length]]

# Gate pins of the spare that a gate takes: an inverter on a NAND2 or NOR2
# has both inputs on its one signal
proc spare_pins {gate inst} {
  set pins [lindex $gate 1]
  set master [[$inst getMaster] getName]
  if {[string match INV* [lindex $gate 0]] && ![string match INV* $master]} {
    return [dict create A [dict get $pins A] B [dict get $pins A] Y [dict get $pins Y]]
  }
  return $pins
}


# ==============================================================================
# Connections
# ==============================================================================
# Nets of the base that the patch reads keep their driver. Each register pin
# that the patch drives leaves its old net for a new one. A spare's inputs
# leave the tie net of its cluster.


set nets [dict create]
dict for {port reference} $inputs {
  lassign $reference kind name pin
  if {$kind eq "new"} {
    set flop [dict get $chosen $name]
    set net [[$flop findITerm $pin] getNet]
  } else {
    set net [[reference_term $reference] getNet]
  }
  if {$net eq "NULL"} {
    error "patch input $port: no net on $reference"
  }
  dict set nets [signal_of $port] $net
}

proc signal_net {signal} {
  global nets block
  set signal [signal_of $signal]
  if {![dict exists $nets $signal]} {
    dict set nets $signal [odb::dbNet_create $block "eco_$signal"]
  }
  return [dict get $nets $signal]
}

# Repeater trees of the base below a register output, as far as they carry
# the scan chain
proc base_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc scan_loads {net only} {
  set found 0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    if {[scan_input $term]} {
      set found 1
    } elseif {[base_repeater $inst] && [repeater_output $inst] ne "NULL"
              && [scan_loads [repeater_output $inst] $only]} {
      set found 1
    } elseif {$only} {
      return 0
    }
  }
  return $found
}

# Inputs below a moved repeater that lead to scan inputs alone, each with
# the number of inverters on its way from the register output
proc scan_branches {net inverters} {
  set branches {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    if {[scan_input $term]} {
      lappend branches [list $term $inverters]
      continue
    }
    if {![base_repeater $inst] || [repeater_output $inst] eq "NULL"} continue
    set output [repeater_output $inst]
    if {[scan_loads $output 1]} {
      lappend branches [list $term $inverters]
    } elseif {[scan_loads $output 0]} {
      set turns [expr {$inverters + [string match INV* [[$inst getMaster] getName]]}]
      lappend branches {*}[scan_branches $output $turns]
    }
  }
  return $branches
}

# An output on a register's loads takes every functional load of that
# register's output, which then feeds the patch and the scan chain alone.
# The patch's own repeaters on that output stay. A repeater of the base that
# also carries the chain is moved with its functional loads, and the part of
# its tree that leads to the next scan input alone goes back on the register
# output, so that the chain keeps its old value and no patch gate.
set moved_loads {}
set scan_rejoined 0
dict for {port reference} $outputs {
  lassign $reference kind name pin
  set net [signal_net $port]
  if {$kind eq "loads"} {
    set old [[reference_term $reference] getNet]
    foreach term [$old getITerms] {
      if {[$term getIoType] ne "INPUT" || [scan_input $term]
          || [string match spare_* [[$term getInst] getName]]} continue
      set inst [$term getInst]
      set output [expr {[base_repeater $inst] ? [repeater_output $inst] : "NULL"}]
      if {$output ne "NULL" && [scan_loads $output 1]} continue
      set branches {}
      if {$output ne "NULL" && [scan_loads $output 0]} {
        set turns [string match INV* [[$inst getMaster] getName]]
        set branches [scan_branches $output $turns]
      }
      $term disconnect
      $term connect $net
      lappend moved_loads $term
      foreach branch $branches {
        lassign $branch branch_term turns
        if {$turns % 2} {
          error "scan chain below [$inst getName] reaches [[$branch_term getInst] getName] through an odd number of inverters"
        }
        touch [$branch_term getNet]
        $branch_term disconnect
        $branch_term connect $old
        incr scan_rejoined
      }
    }
    touch $old
    touch $net
    continue
  }
  if {$kind eq "new"} {
    set term [[dict get $chosen $name] findITerm $pin]
  } else {
    set term [reference_term $reference]
  }
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
}

set tap_nets [dict create]
for {set index 0} {$index < [llength $gates]} {incr index} {
  set inst [dict get $chosen gate$index]
  lappend used [$inst getName]
  dict for {pin signal} [spare_pins [lindex $gates $index] $inst] {
    set term [$inst findITerm $pin]
    touch [$term getNet]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    set signal [signal_of $signal]
    if {[dict exists $taps $signal]} {
      lassign [centre $inst] x y
      set net [lindex [nearest_tap $signal $x $y] 0]
      dict set tap_nets [$net getName] $net
    } else {
      set net [signal_net $signal]
    }
    $term connect $net
    touch $net
  }
}
foreach register $registers {
  lappend used [[dict get $chosen $register] getName]
}

# ==============================================================================
# Long wires
# ==============================================================================
# A spare gate reaches the data slew limit at SS after some ECO_BUFFER_SPAN
# of wire. A signal whose new loads lie further than that from its driver is
# carried to them by a chain of spare buffers, the first beside the driver
# and one every ECO_REPEAT_SPAN along the way, the last of which takes those
# loads over. On a net that a spare drives, every load counts as new.

set patch_terms [dict create]
set used_insts {}
foreach inst_name $used {
  set inst [$block findInst $inst_name]
  lappend used_insts $inst
  foreach term [$inst getITerms] {
    dict set patch_terms $term 1
  }
}
dict for {port reference} $outputs {
  lassign $reference kind name pin
  if {$kind eq "pin"} {
    dict set patch_terms [reference_term $reference] 1
  }
}
foreach term $moved_loads {
  dict set patch_terms $term 1
}


set buffered 0
set chains 0
set carried [dict create]
dict for {signal net} $nets {
  dict set carried [$net getName] [list $signal $net]
}
dict for {name net} $tap_nets {
  dict set carried $name [list "tap_$name" $net]
}
foreach {name entry} $carried {
  lassign $entry signal net
  regsub -all {[^A-Za-z0-9_]} $signal _ signal
  set source [driver $net]
  if {$source eq ""} {
    error "signal $signal has no driver"
  }
  lassign [term_centre $source] driver_x driver_y
  set span [driver_span $source]
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT" || ![dict exists $patch_terms $term]} continue
    lassign [term_centre $term] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $span} {
      lappend far $term
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} continue
  set target_x [expr {$sum_x / [llength $far]}]
  set target_y [expr {$sum_y / [llength $far]}]
  set length [expr {abs($target_x - $driver_x) + abs($target_y - $driver_y)}]
  set count [expr {max(1, int(ceil($length / $::env(ECO_REPEAT_SPAN))))}]

  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set output [odb::dbNet_create $block "eco_${signal}_far_$index"]
    set masters [list $::env(ECO_LONG_BUFFER)]
    if {$index == 0 && $span < $::env(ECO_BUFFER_SPAN)} {
      set masters [list $::env(ECO_TAP_BUFFER) $::env(ECO_LONG_BUFFER)]
    }
    repeat $input $output [expr {$driver_x + ($target_x - $driver_x) * $share}] \
      [expr {$driver_y + ($target_y - $driver_y) * $share}] "eco_${signal}_far_${index}_mid" $masters
    set input $output
    incr buffered
  }
  foreach term $far {
    $term disconnect
    $term connect $input
  }
  incr chains
}
puts "Repeaters      $buffered in $chains chains on long signals"
puts "Scan rejoined  $scan_rejoined chain inputs put back on their register"

# Slew of the patch on placement estimates, for the log
estimate_parasitics -placement
report_check_types -max_slew -violators > $reports/eco_slew_estimate.rpt

foreach object $held {
  $object setDoNotTouch 1
}

# ==============================================================================
# Spares used
# ==============================================================================
set channel [open $reports/spares_used.txt w]
puts $channel "# spare cells that the ECO uses, written by flow/spare_eco.tcl"
foreach name [lsort $used] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts $channel [format "%-24s %-22s %8.2f %8.2f" $name [[$inst getMaster] getName] $x $y]
}
close $channel
set by_master [dict create]
foreach name $used {
  dict incr by_master [[[$block findInst $name] getMaster] getName]
}
dict for {master count} $by_master {
  puts [format "Spares used    %-24s %3d" $master $count]
}

# ==============================================================================
# Routing
# ==============================================================================
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
global_connect

set channel [open $reports/nets_touched.txt w]
puts $channel "# nets whose pins the ECO changed, written by flow/spare_eco.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
puts "Nets touched   [dict size $touched]"
puts [format "ECO wall time  %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

write_db $::env(ECO_PATCH_DB)

# ------------------------------------------------------------------------------
# cts.tcl  Clock trunk, clock trees and memory clock pins
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/7_place.odb
source flow/timing.tcl
source flow/clock_skew.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

# Clock wires are priced as M5, where the leaf nets mostly run
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Nets above the leaves run on M6 and M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_TRUNK_LAYERS)

# ==============================================================================
# Memory clock gates
# ==============================================================================
# Every memory is clocked through a gate of its own. The tree builder would
# balance these gates as the roots of one-sink trees, clocked well apart from
# the registers around them. Their clock pins are taken off the clock here
# and hung on the register tree once it is built.
set memory_gates {}
set memory_gate_master [[ord::get_db] findMaster $::env(CTS_MEMORY_GATE_CELL)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq ""} {
    error "memory [$inst getName] has no clock gate of its own"
  }
  set term [$gate findITerm CLK]
  lappend memory_gates $gate $inst [[$term getNet] getName]
  $term disconnect
  $gate swapMaster $memory_gate_master
}

# ==============================================================================
# Clock gates
# ==============================================================================
# The gates come from synthesis at x2, and the largest drives 2,762
# registers. The largest plain gate takes about 15 ps off the gated branches,
# which are the latest in the tree.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $memory_gates} {
    $inst swapMaster $gate_master
  }
}

# ==============================================================================
# clk trunk
# ==============================================================================
set trunk_cell $::env(CTS_TRUNK_BUFFER)

proc place_location {inst} {
  global unit
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# Root above the south pin
set port [$block findBTerm clk]
set pin_box [$port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $unit}]
set root [insert_buffer -buffer_cell $trunk_cell -net clk -location [list $root_x $::env(CTS_ROOT_Y)] \
  -buffer_name clk_root -net_name clk_trunk]

# Taps over the line-store band and the east logic. Every register goes to
# its nearest tap, and every clock gate to the tap nearest the centre of its
# registers, where the tree builder moves the gate.
proc gated_centre {gate} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    lassign [place_location [$term getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return [place_location $gate]
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set taps $::env(CTS_TAPS)
set sinks [dict create]
set trunk_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
foreach term [$trunk_net getITerms] {
  if {[$term getIoType] ne "INPUT"} continue
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [gated_centre $inst] x y
  } else {
    lassign [place_location $inst] x y
  }
  set best ""
  set best_distance 1e12
  foreach {name tap_x tap_y} $taps {
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend sinks $best [$term getName]
}

foreach {name tap_x tap_y} $taps {
  set pins [lmap term [dict get $sinks $name] {get_pins $term}]
  insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $tap_x $tap_y] \
    -buffer_name clk_tap_$name -net_name clk_tap_$name
  puts [format "Tap %-8s %8.1f %8.1f %6d sinks" $name $tap_x $tap_y [llength $pins]]
}

# The trunk is placed by hand and kept as it is
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(root|tap)} [$inst getName]]} {
    lappend trunk_cells $inst
  }
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
set_dont_touch clk

# ==============================================================================
# Trees
# ==============================================================================
# The tree builder keeps the trunk, which is dont_touch, and balances the
# trees below the taps and behind the clock gates against each other.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $trunk_cell \
  {*}$::env(PNR_CTS_ARGS)
report_cts

# Trunk as left by the tree builder
foreach inst $trunk_cells {
  set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$term getIoType] eq "INPUT" ? [[$term getInst] getName] : [continue]}
  }]
  puts [format "%-28s %-22s %4d loads" [$inst getName] [[$inst getMaster] getName] [llength $loads]]
}

# ==============================================================================
# Short nets above the leaves
# ==============================================================================
# The tree builder puts the first buffer of a gated tree right beside its
# gate, repeats its own top levels with a buffer beside a buffer, and drives
# a cluster of gates from a buffer in their midst. Such a net is a few um of
# pin access below M6 and cannot meet the trunk layer rule, so no two tree
# cells are left within the distance below across a net above the leaves.
# The buffer behind a clock gate moves the share CTS_GATE_BUFFER_SHARE of the
# way to the centre of its loads, or to halfway to the farthest one where
# the gate stands at that centre. Any other buffer
# whose loads all lie that close moves halfway to its own driver, and the one
# load of a trunk cell halfway to its loads. Every tree cell stays, because
# the gates cannot drive their trees within the 60 ps clock slew limit and
# the builder balanced the branches with these cells.
proc tree_cell {inst kind} {
  if {[regexp {^clk_(root|tap)} [$inst getName]]} {
    return 0
  }
  string match $kind* [[$inst getMaster] getName]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
      return $term
    }
  }
  return ""
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return ""
}

proc distance {first second} {
  lassign [place_location $first] x1 y1
  lassign [place_location $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Nets of the clock trees, from the clock ports through buffers and gates
proc clock_nets {} {
  global block
  set found {}
  set front {}
  foreach port {clk map_clk} {
    lappend front [[$block findBTerm $port] getNet]
  }
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend found $net
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
      set next [[output_term $inst] getNet]
      if {$next ne "NULL" && $next ni $found && $next ni $front} {
        lappend front $next
      }
    }
  }
  return $found
}

# One move a sweep, since a move can make another net short. A cell moves
# at most three times. The gates of a driver that has moved that often, and
# are still beside it, move towards their registers one at a time.
set shortest $::env(CTS_SHORTEST_NET)
set moved {}
proc moves {inst} {
  global moved
  llength [lsearch -all -exact $moved $inst]
}
while 1 {
  set changes 0
  foreach net [clock_nets] {
    set driver [driver_of $net]
    if {$driver eq "" || (![tree_cell $driver BUF] && ![tree_cell $driver ICG])} continue
    set loads {}
    set clock_loads 0
    set farthest 0.0
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set load [$term getInst]
      lappend loads $load
      if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        incr clock_loads
      }
      set farthest [expr {max($farthest, [distance $driver $load])}]
    }
    if {$clock_loads == 0 || $farthest >= $shortest} continue

    set load [lindex $loads 0]
    set gate_buffer [expr {[llength $loads] == 1 && [tree_cell $driver ICG] && [tree_cell $load BUF]}]
    set share 0.5
    set gate_load ""
    if {[moves $driver] >= 3} {
      foreach candidate $loads {
        if {[tree_cell $candidate ICG] && [moves $candidate] < 3} {
          set gate_load $candidate
          break
        }
      }
    }
    if {$gate_load ne ""} {
      lassign [place_location $gate_load] x y
      lassign [gated_centre $gate_load] target_x target_y
      set mover $gate_load
      # A driver at the centre of the gate's registers sends the gate halfway
      # to the farthest of them instead
      lassign [place_location $driver] driver_x driver_y
      if {abs($target_x - $driver_x) + abs($target_y - $driver_y) < $shortest / 2} {
        set reach 0.0
        foreach term [[[$gate_load findITerm GCLK] getNet] getITerms] {
          if {[$term getIoType] ne "INPUT"} continue
          set span [distance $driver [$term getInst]]
          if {$span > $reach} {
            set reach $span
            lassign [place_location [$term getInst]] far_x far_y
          }
        }
        if {$reach > 0} {
          set target_x [expr {($x + $far_x) / 2}]
          set target_y [expr {($y + $far_y) / 2}]
        }
      }
    } elseif {!$gate_buffer && [tree_cell $driver BUF] && [moves $driver] < 3} {
      set parent [driver_of [[$driver findITerm A] getNet]]
      if {$parent eq ""} continue
      lassign [place_location $driver] x y
      lassign [place_location $parent] target_x target_y
      set mover $driver
    } elseif {[llength $loads] == 1 && [tree_cell $load BUF] && [moves $load] < 3} {
      set target_x 0.0
      set target_y 0.0
      set count 0
      foreach term [[[output_term $load] getNet] getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        lassign [place_location [$term getInst]] sink_x sink_y
        set target_x [expr {$target_x + $sink_x}]
        set target_y [expr {$target_y + $sink_y}]
        incr count
      }
      if {$count == 0} continue
      set target_x [expr {$target_x / $count}]
      set target_y [expr {$target_y / $count}]
      lassign [place_location $load] x y
      set mover $load
      if {$gate_buffer} {
        set share $::env(CTS_GATE_BUFFER_SHARE)
        lassign [place_location $driver] gate_x gate_y
        if {abs($target_x - $gate_x) + abs($target_y - $gate_y) < $shortest / 2} {
          set farthest_load ""
          set reach 0.0
          foreach term [[[output_term $load] getNet] getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set span [distance $driver [$term getInst]]
            if {$span > $reach} {
              set reach $span
              set farthest_load [$term getInst]
            }
          }
          lassign [place_location $farthest_load] far_x far_y
          set target_x [expr {($gate_x + $far_x) / 2}]
          set target_y [expr {($gate_y + $far_y) / 2}]
        }
      }
    } else {
      continue
    }
    $mover setLocation [expr {round(($x + ($target_x - $x) * $share) * $unit)}] \
      [expr {round(($y + ($target_y - $y) * $share) * $unit)}]
    lappend moved $mover
    incr changes
    break
  }
  if {$changes == 0} break
}
puts "Tree cells moved off short clock nets: [llength [lsort -unique $moved]] in [llength $moved] moves"
detailed_placement

# ==============================================================================
# Memory clock gates on the tree
# ==============================================================================
# A memory clock pin loads 25 fF, as much as fifty flops, so its gate is the
# kit's strongest and stands beside the pin, outside the macro's edge, and
# drives no long wire. The gate
# hangs on the input net of the nearest leaf buffer of the ungated tree, one
# level above the registers around the memory, which makes up for the gate's
# own delay. A gate farther than CTS_MEMORY_REPEAT_SPAN from its leaf gets
# repeaters along the way, which keep the long wire off the leaf's net. Leaves
# right under a tap are early and are passed over, and no net takes more than
# CTS_MEMORY_NET_SHARE memories. Where the nearest free net lies beyond that
# span but a full one lies within it, as for memories that stand together,
# the gate gets a copy of that net's driver, fed from the same parent net,
# which keeps the level and so the arrival without the repeaters' delay.
proc place_gate {gate memory} {
  global unit
  set pin_box [[$memory findITerm clk] getBBox]
  set macro_box [$memory getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {round($::env(CTS_MEMORY_GATE_OFFSET) * $unit)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $offset}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  $gate setLocation $x $pin_y
}

proc is_clock_sink {term} {
  set master [[$term getInst] getMaster]
  expr {[[$term getMTerm] getName] eq "CLK" && [$master isSequential]}
}

# Port at the root of a clock buffer, or nothing behind a clock gate
proc ungated_port {inst} {
  while 1 {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
  }
}

# Repeaters on a span longer than CTS_MEMORY_REPEAT_SPAN, evenly spaced and
# at most CTS_MEMORY_REPEATERS of them, the first one beside the gate
proc repeat_memory_clock {gate from_x from_y to_x to_y span} {
  if {$span <= $::env(CTS_MEMORY_REPEAT_SPAN)} return
  set count [expr {min($::env(CTS_MEMORY_REPEATERS), int(ceil($span / $::env(CTS_MEMORY_REPEAT_SPAN))) - 1)}]
  set load [get_pins [$gate getName]/CLK]
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {($from_x * ($count + 1 - $index) + $to_x * $index) / ($count + 1)}]
    set y [expr {($from_y * ($count + 1 - $index) + $to_y * $index) / ($count + 1)}]
    set repeater [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -load_pins $load \
      -location [list $x $y] -buffer_name clk_memory_repeat -net_name clk_memory_repeat]
    set load [get_pins [get_full_name $repeater]/A]
  }
}

# The repeaters between a memory gate and the tree, from the gate back
proc memory_repeaters {gate} {
  set repeaters {}
  set input [$gate findITerm CLK]
  while 1 {
    set driver [output_driver [$input getNet]]
    if {$driver eq "" || ![string match clk_memory_repeat* [$driver getName]]} break
    lappend repeaters $driver
    set input [$driver findITerm A]
  }
  return $repeaters
}

proc output_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return ""
}

estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[is_clock_sink $term]} {
      set arrival [pin_arrival [get_pins [$inst getName]/A] SS]
      lappend leaves [list $inst [ungated_port $inst] $arrival]
      break
    }
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set taken {}
foreach {gate memory clock_net} $memory_gates {
  set pin_box [[$memory findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $unit}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $unit}]
  set arrivals {}
  foreach leaf $leaves {
    if {[lindex $leaf 1] eq $clock_net} {
      lappend arrivals [lindex $leaf 2]
    }
  }
  set middle [median $arrivals]
  set best ""
  set best_distance 1e12
  set full ""
  set full_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst port arrival
    set net [[$inst findITerm A] getNet]
    if {$port ne $clock_net} continue
    if {$arrival < $middle - $::env(CTS_MEMORY_WINDOW)} continue
    lassign [place_location $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[llength [lsearch -all -exact $taken [$net getName]]] >= $::env(CTS_MEMORY_NET_SHARE)} {
      if {$distance < $full_distance} {
        set full $inst
        set full_distance $distance
      }
      continue
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }

  # Copy of a full net's driver
  set span $::env(CTS_MEMORY_REPEAT_SPAN)
  if {$best_distance > $span && $full_distance <= $span} {
    set driver [output_driver [[$full findITerm A] getNet]]
    set parent [[$driver findITerm A] getNet]
    [$gate findITerm CLK] connect $parent
    place_gate $gate $memory
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins [$gate getName]/CLK] \
      -location [place_location $driver] -buffer_name clk_memory_copy -net_name clk_memory_copy
    puts [format "%-56s from %-40s %6.1f um, copy of %s" [$memory getName] [$parent getName] $full_distance \
      [$driver getName]]
    continue
  }

  set net [[$best findITerm A] getNet]
  lappend taken [$net getName]
  [$gate findITerm CLK] connect $net
  place_gate $gate $memory
  lassign [place_location $best] leaf_x leaf_y
  repeat_memory_clock $gate $leaf_x $leaf_y $pin_x $pin_y $best_distance
  puts [format "%-56s from %-40s %6.1f um" [$memory getName] [$net getName] $best_distance]
}
detailed_placement

# A memory far from any leaf arrives late through its long wires. Its gate
# then moves one level up the tree, to the net that feeds its leaf. Where
# that net's driver is farther than CTS_MEMORY_REPEAT_SPAN from the memory,
# repeaters stand along the way, so that no wire of the clock exceeds its
# slew limit.
# A memory still late after that goes up once more, in a second round, but
# never above a tap of the trunk.
proc hang_higher {gate memory} {
  global unit block
  set repeaters [memory_repeaters $gate]
  set head_input [expr {[llength $repeaters] ? [[lindex $repeaters end] findITerm A] : [$gate findITerm CLK]}]
  set leaf [output_driver [$head_input getNet]]
  if {[regexp {^clk_(tap|root)} [$leaf getName]]} {
    return ""
  }
  set parent [[$leaf findITerm A] getNet]
  set driver [output_driver $parent]

  [$gate findITerm CLK] disconnect
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  [$gate findITerm CLK] connect $parent

  set pin_box [[$memory findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]
  lassign [place_location $driver] driver_x driver_y
  set span [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  repeat_memory_clock $gate $driver_x $driver_y $pin_x $pin_y $span
  return [list [$parent getName] $span]
}

# A move saves the delay of the buffer that the gate's net feeds. A memory
# moves only where that brings it nearer the latest leaf, since an early
# memory clock costs the setup of the paths into the memory.
proc step_gain {gate} {
  set repeaters [memory_repeaters $gate]
  set input [expr {[llength $repeaters] ? [[lindex $repeaters end] findITerm A] : [$gate findITerm CLK]}]
  set leaf [output_driver [$input getNet]]
  if {[regexp {^clk_(tap|root)} [$leaf getName]]} {
    return ""
  }
  set name [$leaf getName]
  set before [pin_arrival [get_pins $name/A] SS]
  set after [pin_arrival [get_pins $name/Y] SS]
  if {$before eq "" || $after eq ""} {
    return ""
  }
  expr {$after - $before}
}

for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach {inst port arrival} [join $leaves] {
    lappend arrivals [pin_arrival [get_pins [$inst getName]/Y] SS]
  }
  set latest [tcl::mathfunc::max {*}[lmap value $arrivals {expr {$value eq "" ? 0 : $value}}]]
  foreach {gate memory clock_net} $memory_gates {
    set arrival [pin_arrival [get_pins [$memory getName]/clk] SS]
    set gain [step_gain $gate]
    if {$arrival eq "" || $gain eq "" || $arrival - $latest <= $gain / 2} continue
    set moved [hang_higher $gate $memory]
    if {$moved eq ""} continue
    puts [format "%-56s %6.1f ps, round %d, moved up %4.1f ps to %s, %5.1f um" [$memory getName] $arrival $round \
      $gain {*}$moved]
  }
  detailed_placement
}

# ==============================================================================
# Slew of the nets that took a memory gate
# ==============================================================================
# The tree builder sized each net for its own loads. A net whose slew the
# gate and its wire take over CTS_MAX_SLEW gets the next larger driver of
# CTS_BUFFERS, up to the largest.
set sizes [lsort -command {apply {{first second} {
  expr {[[[ord::get_db] findMaster $first] getWidth] - [[[ord::get_db] findMaster $second] getWidth]}
}}} $::env(CTS_BUFFERS)]
for {set pass 1} {$pass <= [llength $sizes]} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  foreach {gate memory clock_net} $memory_gates {
    set repeaters [memory_repeaters $gate]
    set input [expr {[llength $repeaters] ? [[lindex $repeaters end] findITerm A] : [$gate findITerm CLK]}]
    set net [$input getNet]
    set driver [output_driver $net]
    set size [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} continue
    set slew 0.0
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $::env(CTS_MAX_SLEW)} continue
    set larger [lindex $sizes [expr {$size + 1}]]
    puts [format "%-40s %5.1f ps, %s to %s" [$net getName] $slew [[$driver getMaster] getName] $larger]
    $driver swapMaster [[ord::get_db] findMaster $larger]
    incr resized
  }
  if {$resized == 0} break
  detailed_placement
}

estimate_parasitics -placement
clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/9_cts.odb

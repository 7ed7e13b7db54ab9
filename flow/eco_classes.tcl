# ------------------------------------------------------------------------------
# eco_classes.tcl  Causes of slow pins on an ECO's nets
# ------------------------------------------------------------------------------

# A net's cause, from its driver and loads:
#   base_tap  a cell of the base drives the net, and the patch added a load
#   chain     a spare repeater of the patch drives the net
#   fanout    a spare drives loads of the base, which it took over
#   between   a spare gate drives spare gates of other clusters
#   base      a net of the base that the patch did not change
proc eco_driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return ""
}

# The spares and their tie nets carry dont_touch against repair, which an
# ECO lifts for its own edits and puts back at the end. Returns what was
# lifted.
proc eco_lift_holds {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  return $held
}

# Layers of an ECO's routing: the clock nets above the leaves stay on the
# trunk layers, and the signal nets keep the base's range and adjustment
proc eco_routing_layers {block} {
  keep_nets_on_layers [clock_trunk_nets $block {clk map_clk}] $::env(CTS_TRUNK_LAYERS)
  set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $signal_layers -clock $::env(CTS_TRUNK_LAYERS)
  set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_LAYER_ADJUSTMENT)
}

# A scan input, which keeps its chain wherever a patch goes
proc scan_input {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  expr {([string match SDF* $master] && [[$term getMTerm] getName] eq "SI")
        || [string match DLL* $master] || [string match scan_out_buffer_* [$inst getName]]}
}

proc eco_cluster {inst} {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    return $cluster
  }
  return ""
}

proc eco_is_spare {inst} {
  string match spare_* [$inst getName]
}

# A spare in use as a repeater: a buffer, or an inverter or a joined NAND2 or
# NOR2 of a pair, on a chain net of the patch
proc eco_is_repeater {inst} {
  if {![eco_is_spare $inst]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return 1
  }
  set term [$inst findITerm A]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return 0
  }
  string match *_far_* [[$term getNet] getName]
}

proc eco_net_class {net} {
  set driver [eco_driver_term $net]
  set spare_loads 0
  set base_loads 0
  set other_clusters 0
  if {$driver eq ""} {
    return base
  }
  set source [$driver getInst]
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    if {[eco_is_spare $inst]} {
      incr spare_loads
      if {[eco_cluster $inst] ne [eco_cluster $source]} {
        incr other_clusters
      }
    } else {
      incr base_loads
    }
  }
  if {![eco_is_spare $source]} {
    return [expr {$spare_loads > 0 ? "base_tap" : "base"}]
  }
  if {[eco_is_repeater $source]} {
    return chain
  }
  if {$base_loads > 0} {
    return fanout
  }
  return between
}

# Wire length of a routed net in um, from its wire or else its guides' box
proc eco_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double([[ord::get_db_block] getDefUnits])}
}

# Distance from a net's driver to its farthest load, in um
proc eco_reach {net driver} {
  set unit [expr {double([[ord::get_db_block] getDefUnits])}]
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set far 0.0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set box [[$term getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $unit - $x)
                        + abs(([$box yMin] + [$box yMax]) / 2.0 / $unit - $y)}]
    set far [expr {max($far, $distance)}]
  }
  return $far
}

# Table of slow pins (pin name to slew in ps) with each net's cause,
# driver, wire and loads, and the count by cause
proc eco_class_table {channel pins} {
  set block [ord::get_db_block]
  set format "%-44s %7s  %-8s %-28s %-36s %-22s %7s %7s %5s"
  puts $channel [format $format Pin Slew Class Net Driver Cell Wire Reach Loads]
  puts $channel [format $format "" "(ps)" "" "" "" "" "(um)" "(um)" ""]
  set counts [dict create]
  set nets [dict create]
  dict for {pin slew} $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "pin name $pin has no instance"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "no pin $pin in the layout"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set class [eco_net_class $net]
    set driver [eco_driver_term $net]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        incr loads
      }
    }
    dict incr counts $class
    dict set nets $class [$net getName] 1
    puts $channel [format "%-44s %7.1f  %-8s %-28s %-36s %-22s %7.1f %7.1f %5d" $pin $slew $class [$net getName] \
      [[$driver getInst] getName]/[[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] \
      [eco_wire_length $net] [eco_reach $net $driver] $loads]
  }
  puts $channel ""
  foreach class {base_tap between chain fanout base} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set net_count [expr {[dict exists $nets $class] ? [dict size [dict get $nets $class]] : 0}]
    puts $channel [format "%-10s %3d pins on %3d nets" $class $count $net_count]
  }
  return $counts
}

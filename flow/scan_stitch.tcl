# ------------------------------------------------------------------------------
# scan_stitch.tcl  First placement and scan chains stitched by location
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/5_pins.odb
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]

global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# ==============================================================================
# Netlist walks
# ==============================================================================
# Driver of a net: an output pin of a cell, or an input port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Port that a clock pin's net comes from, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[$source getTypeName] eq "dbBTerm"} {
      return [$source getName]
    }
    set inst [$source getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

# Flop or port behind a data net, through buffers and inverters
proc data_source {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL" || [$source getTypeName] eq "dbBTerm"} {
      return $source
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return $source
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Scan flops by domain
# ==============================================================================
# A flop whose data comes straight from the other clock domain, or from an
# asynchronous reset port, is a synchronizer's first stage and never ends a
# chain, so that the crossing stays a two-flop or three-flop chain in capture.
set domain [dict create]
set map_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict set domain $inst $port
    if {$port eq "map_clk"} {
      lappend map_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
}
set first_stages {}
foreach inst [dict keys $domain] {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  if {[$source getTypeName] eq "dbBTerm"} {
    if {[$source getName] in {rst_n map_rst_n}} {
      lappend first_stages $inst
    }
  } else {
    set other [$source getInst]
    set clock_pin [$other findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set other_port [clock_port [$clock_pin getNet]]
      if {$other_port ne "" && $other_port ne [dict get $domain $inst]} {
        lappend first_stages $inst
      }
    }
  }
}
puts "Scan flops     [llength $core_flops] on clk, [llength $map_flops] on map_clk"
puts "First stages   [llength $first_stages]"

# ==============================================================================
# Order by location
# ==============================================================================
# The flops are taken in a serpentine through horizontal stripes, so each
# piece of the sequence stays within a few stripes of the die.
set stripe [expr {round(10.0 * [$block getDefUnits])}]
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 \
    [lsort -integer -index 1 $keyed]]] {lindex $entry 2}]
}
set map_order [serpentine $map_flops $stripe]
set core_order [serpentine $core_flops $stripe]

# Chain 0 starts with the map_clk flops, so it takes fewer clk flops
set chains $::env(SCAN_CHAINS)
set total [expr {[llength $map_order] + [llength $core_order]}]
set pieces {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
  if {$chain == 0} {
    set size [expr {$size - [llength $map_order]}]
  }
  set piece [lrange $core_order $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]

  # A first stage at the tail swaps places with the nearest flop before it
  set last [expr {[llength $piece] - 1}]
  set index $last
  while {$index > 0 && [lindex $piece $index] in $first_stages} {
    incr index -1
  }
  if {$index != $last} {
    set tail [lindex $piece $index]
    set piece [lreplace $piece $index $index]
    lappend piece $tail
  }
  lappend pieces $piece
}

# ==============================================================================
# Stitching
# ==============================================================================
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set piece [lindex $pieces $chain]
  set length [llength $piece]

  # The latch holds the last map_clk bit for half a cycle, so the first clk
  # flop captures it whatever the skew between the two trees.
  if {$chain == 0} {
    foreach flop $map_order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_0]
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[[lindex $map_order end] findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_0_q]
    [$lockup findITerm Q] connect $net
    lassign [location [lindex $map_order end]] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    incr length [llength $map_order]
  }

  foreach flop $piece {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The tie that drove scan_out in the netlist gives way to a buffer from
  # the last flop
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tie [driver $out_net]
  if {$tie ne "NULL" && [$tie getTypeName] eq "dbITerm"} {
    if {[llength [$out_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
    } else {
      $tie disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [location [lindex $piece end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths $length
}
puts "Chain lengths  $lengths"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set out [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set out $iterm
      }
    }
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

set_dont_touch [get_cells {scan_lockup_0 scan_out_buffer_*}]
global_connect

write_db $::env(RESULTS_DIR)/6_stitch.odb

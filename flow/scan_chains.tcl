# ------------------------------------------------------------------------------
# scan_chains.tcl  Scan chain stitching, ordering and repeater clean-up
# ------------------------------------------------------------------------------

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
# Order by location
# ==============================================================================
# The flops are taken in a serpentine through horizontal stripes, so each
# piece of the sequence stays within a few stripes of the die.
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# ==============================================================================
# Stitching
# ==============================================================================
# Net on a flop's QN, made for a spare flop whose output has no other load
proc scan_output {flop} {
  set term [$flop findITerm QN]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_qn"]
  }
  return [$term getNet]
}

# Every scan flop is put on one of the chains by its place. A flop whose data
# comes straight from the other clock domain, or from an asynchronous reset
# port, is a synchronizer's first stage and never ends a chain, so that the
# crossing stays a two-flop or three-flop chain in capture. Chain 0 starts
# with the map_clk flops and a lockup latch. The latch and the scan output
# buffers are made on the first call and reconnected on later ones.
proc stitch_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^scan_(lockup|out_buffer)_} [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }

  # Scan flops by domain
  set domain [dict create]
  set map_flops {}
  set core_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set term [$inst findITerm SI]
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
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

  # Ends first, held by the scan pins, and the rest in a serpentine
  set ends [chain_ends $core_flops $first_stages]
  set chains $::env(SCAN_CHAINS)
  set heads [lrange $ends 0 [expr {$chains - 1}]]
  set tails [lrange $ends $chains end]
  set middle {}
  foreach inst $core_flops {
    if {$inst ni $ends} {
      lappend middle $inst
    }
  }
  set stripe [expr {round(10.0 * [$block getDefUnits])}]
  set map_order [serpentine $map_flops $stripe]
  set core_order [serpentine $middle $stripe]

  # Chain 0 takes fewer clk flops for its map_clk segment
  set total [expr {[llength $map_order] + [llength $core_flops]}]
  set pieces {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains - 2}]
    if {$chain == 0} {
      set size [expr {$size - [llength $map_order]}]
    }
    lappend pieces [list [lindex $heads $chain] {*}[lrange $core_order $start [expr {$start + $size - 1}]]]
    set start [expr {$start + $size}]
  }

  set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_inner_net "scan_in\[$chain\]"]
    set piece [lindex $pieces $chain]
    set length [expr {[llength $piece] + 1}]

    # Chain 0 starts on its clk head, and the map_clk flops follow. In
    # shift map_clk reaches its flops before clk, so the step needs no latch.
    if {$chain == 0} {
      set head [lindex $piece 0]
      set piece [lrange $piece 1 end]
      [$head findITerm SI] connect $net
      set net [scan_output $head]
    }

    # The latch holds the last map_clk bit for half a cycle, so the first clk
    # flop captures it whatever the skew between the two trees.
    if {$chain == 0} {
      foreach flop $map_order {
        [$flop findITerm SI] connect $net
        set net [scan_output $flop]
      }
      set lockup [$block findInst scan_lockup_0]
      if {$lockup eq "NULL"} {
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_0]
        [$lockup findITerm Q] connect [odb::dbNet_create $block scan_lockup_0_q]
        lassign [location [lindex $map_order end]] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
      }
      foreach pin {D CLK} {
        set term [$lockup findITerm $pin]
        if {[$term getNet] ne "NULL"} {
          $term disconnect
        }
      }
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[[lindex $map_order end] findITerm CLK] getNet]
      set net [[$lockup findITerm Q] getNet]
      incr length [llength $map_order]
    }

    foreach flop [concat $piece [list [lindex $tails $chain]]] {
      [$flop findITerm SI] connect $net
      set net [scan_output $flop]
    }

    # The port buffer of scan_out takes the last flop from the tie that
    # held it in the netlist
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "scan_out\[$chain\] has no port buffer"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lappend lengths $length
  }
  puts "Chain lengths  $lengths"
  set_dont_touch [get_cells {scan_lockup_0 scan_out_buffer_*}]
}

# Repeaters left without a load by a new chain order, in rounds since a
# removed repeater can leave its own driver idle
proc remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set idle 1
  set removed 0
  while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
      if {[string match scan_out_buffer_* [$inst getName]]} continue
      if {[$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set idle 1
      }
    }
  }
  return $removed
}

# ==============================================================================
# Order by clock leaf
# ==============================================================================
# A chain's flops are grouped by the leaf net of their clock. From the head
# on, the group with the flop nearest to the last one taken comes next, and
# its flops follow each other nearest first. The tail's group comes last and
# the tail flop stays at the end.
proc distance_between {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc nearest_first {flops from} {
  set order {}
  set left [lmap flop $flops {list $flop [location $flop]}]
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [distance_between $from [lindex $entry 1]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $left $best 0]
    set from [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc leaf_order {flops from} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set tail_flop [lindex $flops end]
  set tail [[[$tail_flop findITerm CLK] getNet] getName]
  set tail_group [dict get $groups $tail]
  set groups [dict remove $groups $tail]

  set order {}
  while {[dict size $groups]} {
    set best ""
    set best_distance inf
    dict for {key members} $groups {
      foreach flop $members {
        set distance [distance_between $from [location $flop]]
        if {$distance < $best_distance} {
          set best $key
          set best_distance $distance
        }
      }
    }
    set taken [nearest_first [dict get $groups $best] $from]
    lappend order {*}$taken
    set from [location [lindex $taken end]]
    set groups [dict remove $groups $best]
  }
  set rest [lsearch -all -inline -not -exact $tail_group $tail_flop]
  lappend order {*}[nearest_first $rest $from] $tail_flop
  return [list $order [expr {[llength [lsort -unique [lmap flop $order {
    [[$flop findITerm CLK] getNet] getName}]]] - 1}]]
}

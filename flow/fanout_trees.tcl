# ------------------------------------------------------------------------------
# fanout_trees.tcl  Planned buffer trees of wide nets
# ------------------------------------------------------------------------------

proc pin_location {term} {
  set unit [expr {double([[ord::get_db_block] getDefUnits])}]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $unit}] [expr {$y / $unit}]
}

# Repeaters that layout added carry no name from synthesis, which are
# numbers between underscores or paths of the design
proc added_repeater {inst} {
  set name [$inst getName]
  expr {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
        && ![string match _* $name] && [string first . $name] < 0
        && ![regexp {^(scan_|write_|spare_|boundary_)} $name]}
}

# Moves a load pin from behind added repeaters onto the net that they hang
# from, and returns that net with the number of inverters that were on the
# way
proc hang_from_root {term} {
  set net [$term getNet]
  set inversions 0
  while 1 {
    set source ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set source [$other getInst]
      }
    }
    if {$source eq "" || ![added_repeater $source]} break
    if {[string match *INV* [[$source getMaster] getName]]} {
      incr inversions
    }
    set net [[$source findITerm A] getNet]
  }
  if {$net ne [$term getNet]} {
    $term disconnect
    $term connect $net
  }
  list $net $inversions
}

# Puts a buffer, or an inverter where the pins need the other polarity, in
# front of load pins of one net
proc insert_repeater {pins place cell inverting name} {
  if {!$inverting} {
    return [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -location $place -buffer_name $name -net_name $name]]
  }
  set block [ord::get_db_block]
  set unit [$block getDefUnits]
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
  set net [odb::dbNet_create $block ${name}_out_$index]
  foreach pin $pins {
    set slash [string last / $pin]
    set term [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set source [$term getNet]
    $term disconnect
    $term connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round([lindex $place 0] * $unit)}] [expr {round([lindex $place 1] * $unit)}]
  $inst setPlacementStatus PLACED
  return ${name}_$index
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# ==============================================================================
# Line-store write data
# ==============================================================================
# Each write data bit goes to the same pin of all ten line-store memories,
# whose pins face the channels between them, two memories to a channel side.
# One buffer at each channel mouth drives the pins of that channel side, so
# that the long wires into the channels are driven from the band. The mouth
# buffers of one bit are then split in two halves along the band, each
# driven by a branch buffer at its centre, and what remains between the
# register and the branch buffers is left to repair. Pins more than a
# channel width apart sideways belong to different channels.
# Entries of pin or cell, x and y, cut into columns where x jumps by more
# than the gap
proc columns {entries gap} {
  set parts {}
  set part {}
  set last ""
  foreach entry [lsort -real -index 1 $entries] {
    if {$last ne "" && [lindex $entry 1] - $last > $gap} {
      lappend parts $part
      set part {}
    }
    lappend part $entry
    set last [lindex $entry 1]
  }
  lappend parts $part
}

proc plan_write_trees {master cell branch_cell trunk_cell} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDefUnits])}]
  set channel $::env(CHANNEL_WIDTH)
  set groups [dict create]
  set parity [dict create]
  set centre_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lappend centre_y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 / $unit}]
  }
  set band_y [expr {([tcl::mathfunc::min {*}$centre_y] + [tcl::mathfunc::max {*}$centre_y]) / 2}]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] / $unit}]
    set east [expr {[$box xMax] / $unit}]
    set north [expr {([$box yMin] + [$box yMax]) / 2 / $unit > $band_y}]
    set mouth_y [expr {$north ? [$box yMin] / $unit - $::env(MACRO_ROWS_HALO_Y) - 1.0
                               : [$box yMax] / $unit + $::env(MACRO_ROWS_HALO_Y) + 1.0}]
    foreach term [$inst getITerms] {
      if {![string match wd_in* [[$term getMTerm] getName]]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set source [driver $net]
      if {$source ne "NULL" && [$source getTypeName] eq "dbITerm"
          && [string match TIE* [[[$source getInst] getMaster] getName]]} continue
      lassign [hang_from_root $term] root inversions
      set root [$root getName]
      if {[dict exists $parity $root] && [dict get $parity $root] != $inversions % 2} {
        error "write data pins of $root need both polarities"
      }
      dict set parity $root [expr {$inversions % 2}]
      lassign [pin_location $term] x y
      set x [expr {abs($x - $west) < abs($x - $east) ? $x - $channel / 2.0 : $x + $channel / 2.0}]
      dict lappend groups [list $root $north] [list $term $x $mouth_y]
    }
  }

  # Mouth buffers stand in rows across the mouth, beside each other, so that
  # none is pushed back into the band when they are legalized
  set master [[ord::get_db] findMaster $cell]
  set cell_width [expr {[$master getWidth] / $unit}]
  set row_height [expr {[$master getHeight] / $unit}]
  set per_row [expr {int(($channel + 2 * 6.0) / $cell_width)}]
  set filled [dict create]

  set inserted 0
  set leaves [dict create]
  dict for {key members} $groups {
    foreach cluster [columns $members $channel] {
      set pins [lmap entry $cluster {
        set term [lindex $entry 0]
        string cat [[$term getInst] getName] / [[$term getMTerm] getName]
      }]
      lassign [centre [lmap entry $cluster {lrange $entry 1 2}]] x y
      set mouth [list [expr {round($x)}] [lindex $key 1]]
      dict incr filled $mouth
      set index [expr {[dict get $filled $mouth] - 1}]
      set along [expr {($index % $per_row - ($per_row - 1) / 2.0) * $cell_width}]
      set depth [expr {($index / $per_row) * $row_height * ([lindex $key 1] ? -1 : 1)}]
      set place [list [expr {$x + $along}] [expr {$y + $depth}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $place \
        -buffer_name write_leaf -net_name write_leaf]
      dict lappend leaves [lindex $key 0] [list "[get_full_name $buffer]/A" {*}$place]
      incr inserted
    }
  }

  dict for {root entries} $leaves {
    set inverting [dict get $parity $root]
    set branches {}
    foreach part [columns $entries $channel] {
      set place [centre [lmap entry $part {lrange $entry 1 2}]]
      set branch [insert_repeater [lmap entry $part {lindex $entry 0}] $place \
        [lindex $branch_cell $inverting] $inverting write_branch]
      lappend branches [list $branch/A {*}$place]
      incr inserted
    }
    insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [lmap entry $branches {lindex $entry 0}]] \
      -location [centre [lmap entry $branches {lrange $entry 1 2}]] -buffer_name write_trunk -net_name write_trunk
    incr inserted
  }
  return $inserted
}

# Load pins of a net and of the repeaters that layout added behind it, each
# with the number of inverters on its way, and whether the repeaters reach a
# port
proc loads_behind {net} {
  set pending [list $net 0]
  set loads {}
  set port 0
  while {[llength $pending]} {
    set pending [lassign $pending current inversions]
    foreach term [$current getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {[added_repeater $inst]} {
        set flip [string match *INV* [[$inst getMaster] getName]]
        lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + $flip}]
      } else {
        lappend loads $term $inversions
      }
    }
    if {$current ne $net && [llength [$current getBTerms]]} {
      set port 1
    }
  }
  list $loads $port
}

# ==============================================================================
# Fanout trees
# ==============================================================================
# The loads are split in halves across their longer side until each part
# holds at most the given number, and each part gets a buffer at its centre.
# The buffers are then split the same way, level by level, up to the driver.
proc split_loads {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]
}

# Levels of buffers for one net, the cells and load counts given from the
# leaves up. Returns the buffers inserted.
proc plan_fanout_tree {net_name levels} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]

  # Loads beyond repeaters that layout added, moved onto the net itself
  set loads {}
  foreach {term inversions} [lindex [loads_behind $net] 0] {
    if {$inversions % 2} {
      error "odd number of added inverters ahead of [[$term getInst] getName]"
    }
    lappend loads $term
  }
  set entries {}
  foreach term $loads {
    if {[$term getNet] ne $net} {
      $term disconnect
      $term connect $net
    }
    lassign [pin_location $term] x y
    lappend entries [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $x $y]
  }

  set inserted 0
  set level 0
  foreach {cell limit} $levels {
    set next {}
    foreach part [split_loads $entries $limit] {
      set place [centre [lmap entry $part {lrange $entry 1 2}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap entry $part {lindex $entry 0}]] \
        -location $place -buffer_name ${net_name}_$level -net_name ${net_name}_$level]
      lappend next [list "[get_full_name $buffer]/A" {*}$place]
      incr inserted
    }
    set entries $next
    incr level
  }
  return $inserted
}

# ==============================================================================
# Repeaters of the rough placement
# ==============================================================================
# The placer buffers on its way, on places that it later moves, and keeps
# what it put in. Every net's loads are taken from behind those repeaters
# and put back on the net, or on one new inverter where the placer had
# taken over the inversion, so that repair buffers the final placement
# afresh. Trees that reach an output port keep their port buffers, and a
# fixed port buffer stays where it hangs. Returns the inverters made.
proc reset_repeater_trees {inverter} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {![added_repeater $inst]} continue
    set net [[$inst findITerm A] getNet]
    set source [driver $net]
    if {$source eq "NULL"} continue
    if {[$source getTypeName] eq "dbITerm" && [added_repeater [$source getInst]]} continue
    lappend roots $net
  }

  set made 0
  foreach net [lsort -unique $roots] {
    lassign [loads_behind $net] found port
    if {$port} continue
    set odd {}
    set even {}
    foreach {term inversions} $found {
      if {[$term getNet] ne $net && ![[$term getInst] isDoNotTouch]} {
        lappend [expr {$inversions % 2 ? "odd" : "even"}] $term
      }
    }
    foreach term [concat $even $odd] {
      $term disconnect
      $term connect $net
    }
    if {[llength $odd]} {
      set points [lmap term $odd {pin_location $term}]
      set pins [lmap term $odd {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
      insert_repeater $pins [centre $points] $inverter 1 placed_inverter
      incr made
    }
  }
  return $made
}

# ------------------------------------------------------------------------------
# boundary.tcl  Port buffers, port registers and scan chain ends
# ------------------------------------------------------------------------------

# ==============================================================================
# Places
# ==============================================================================
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc port_centre {port} {
  set box [$port getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Boxes (um) of the cells that stay where they are (memories, taps and cells
# placed here), and of the blockages. Cells that placement will move are
# left out.
proc taken_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set ::boundary_taken $boxes
}

# The free row site nearest to a point whose cell centre lies within reach
# of it, as x, y and orientation, or an error
proc free_site {master x y reach} {
  set block [ord::get_db_block]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {![info exists ::boundary_taken]} {
    taken_boxes
  }
  set near [expr {$reach + 2 * $width}]
  set taken {}
  foreach box $::boundary_taken {
    lassign $box x0 y0 x1 y1
    if {$x1 >= $x - $near && $x0 <= $x + $near && $y1 >= $y - $near && $y0 <= $y + $near} {
      lappend taken $box
    }
  }
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [um [$box yMin]]
    if {abs($row_y + $height / 2 - $y) > $reach} continue
    set site [um [[$row getSite] getWidth]]
    set row_x0 [um [$box xMin]]
    set row_x1 [um [$box xMax]]
    set first [expr {int(floor(($x - $reach - $width / 2 - $row_x0) / $site))}]
    set last [expr {int(ceil(($x + $reach - $width / 2 - $row_x0) / $site))}]
    for {set index [expr {max(0, $first)}]} {$index <= $last} {incr index} {
      set cell_x [expr {$row_x0 + $index * $site}]
      if {$cell_x + $width > $row_x1 + 1e-6} break
      set distance [span [list $x $y] [list [expr {$cell_x + $width / 2}] [expr {$row_y + $height / 2}]]]
      if {$distance <= $reach} {
        lappend candidates [list $distance $cell_x $row_y [$row getOrient]]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cell_x cell_y orient
    set free 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$cell_x < $x1 - 1e-6 && $cell_x + $width > $x0 + 1e-6 && $cell_y < $y1 - 1e-6 && $cell_y + $height > $y0 + 1e-6} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend ::boundary_taken [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]]
      return [list $cell_x $cell_y $orient]
    }
  }
  error "no free site within $reach um of ($x, $y) for [$master getName]"
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
}

# ==============================================================================
# Port buffers
# ==============================================================================
# Every port but the clocks gets one buffer of the stated cell at its pin,
# fixed there and kept from repair, so that each pin presents the same load
# and drive in every build. Outputs on tie cells stay on them. A scan
# output's buffer takes its chain's last flop when the chains are stitched.
proc boundary_name {port} {
  string map {[ _ ] ""} "boundary_$port"
}

proc source_of {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

# Whether a net is driven by a tie cell, through buffers
proc tied {net} {
  while {$net ne "NULL"} {
    set source [source_of $net]
    if {$source eq "NULL"} {
      return 0
    }
    set master [[$source getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 0
}

# A constant output hangs on its tie cell itself. The buffers that
# synthesis put between them would drive the port's load for nothing.
proc tie_port {port} {
  set net [$port getNet]
  while 1 {
    set source [source_of $net]
    set inst [$source getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne $net && [llength [$old getITerms]] == 1} {
    set buffer [[source_of $old] getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $next
  }
}

proc insert_port_buffers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set input_master [$db findMaster $::env(BOUNDARY_INPUT_CELL)]
  set output_master [$db findMaster $::env(BOUNDARY_OUTPUT_CELL)]
  set count 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || $name in $::env(CLOCK_PORTS)} continue
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $port connect $net
    }
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set scan_out [regexp {^scan_out\[(\d+)\]$} $name -> chain]
    if {$output && !$scan_out && [tied $net]} {
      tie_port $port
      continue
    }

    set master [expr {$output ? $output_master : $input_master}]
    set inst_name [expr {$scan_out ? "scan_out_buffer_$chain" : [boundary_name $name]}]
    set buffer [odb::dbInst_create $block $master $inst_name]
    set inner [odb::dbNet_create $block "[boundary_name $name]_net"]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    [$buffer findITerm [expr {$output ? "Y" : "A"}]] connect $net
    [$buffer findITerm [expr {$output ? "A" : "Y"}]] connect $inner

    lassign [port_centre $port] x y
    place_fixed $buffer {*}[free_site $master $x $y $::env(BOUNDARY_REACH)]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
  }
  return $count
}

# Net behind an input port's buffer, or the port's own net
proc port_inner_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && [string match boundary_* [[$term getInst] getName]]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# ==============================================================================
# Port registers
# ==============================================================================
# The registers of a port are those whose data input it reaches through at
# most PORT_REGISTER_DEPTH logic cells, buffers and inverters not counted,
# and for a reset port those that it reaches through buffers alone. For an
# output they are the registers that drive it through as many cells.
proc sequential {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc port_registers {port} {
  set depth_limit $::env(PORT_REGISTER_DEPTH)
  set output [expr {[$port getIoType] eq "OUTPUT"}]
  set reset [expr {[$port getName] in $::env(RESET_PORTS)}]
  set found {}
  set reached [dict create]
  set pending [list [list [$port getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {[dict exists $reached [$net getName]] && [dict get $reached [$net getName]] <= $depth} continue
    dict set reached [$net getName] $depth
    foreach term [$net getITerms] {
      if {$output != ([$term getIoType] eq "OUTPUT")} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[sequential $inst]} {
        if {$output || $reset || [[$term getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      set step [expr {[repeater $inst] ? 0 : 1}]
      if {$depth + $step > ($reset ? 0 : $depth_limit)} continue
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
        if {$output == ([$other getIoType] eq "INPUT")} {
          lappend pending [list [$other getNet] [expr {$depth + $step}]]
        }
      }
    }
  }
  lsort -unique $found
}

# A point this far into the core from a pin. Pins on a horizontal layer
# stand on the west or east edge, the others on the south or north edge
# (the notch floor faces north).
proc inward {port depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set middle_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
  lassign [port_centre $port] x y
  set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set x [expr {$x < $middle_x ? $x + $depth : $x - $depth}]
  } else {
    set y [expr {$y < $middle_y ? $y + $depth : $y - $depth}]
  }
  list $x $y
}

# Each register goes to a free site near the pin of the nearest port that
# reaches it, PORT_REGISTER_INSET into the core, and is held there, so that
# port arcs do not follow the placement of the logic behind them
proc place_port_registers {} {
  set block [ord::get_db_block]
  set nearest [dict create]
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in $::env(CLOCK_PORTS)} continue
    if {[string match scan_* [$port getName]]} continue
    set pin [port_centre $port]
    foreach inst [port_registers $port] {
      set distance [span $pin [inst_centre $inst]]
      set name [$inst getName]
      if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
        dict set nearest $name [list $distance $port]
      }
    }
  }

  set inset $::env(PORT_REGISTER_INSET)
  set placed 0
  foreach name [lsort [dict keys $nearest]] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} continue
    lassign [dict get $nearest $name] distance port
    lassign [inward $port $inset] x y
    set master [$inst getMaster]
    hold_near $inst $x $y [expr {$::env(PORT_REGISTER_REACH) - $inset}]
    incr placed
  }
  return $placed
}

proc hold_near {inst x y reach} {
  lassign [free_site [$inst getMaster] $x $y $reach] cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation [dbu $cell_x] [dbu $cell_y]
  $inst setPlacementStatus FIRM
}

# Names of every port's registers
proc all_port_registers {} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in $::env(CLOCK_PORTS)} continue
    if {[string match scan_* [$port getName]]} continue
    foreach inst [port_registers $port] {
      lappend names [$inst getName]
    }
  }
  lsort -unique $names
}

# ==============================================================================
# Scan chain ends
# ==============================================================================
# Each chain starts and ends on the clk flop nearest its scan pins after the
# first placement, taken in chain order and held near the pin. Synchronizer
# first stages, port registers and spare flops are left for the chains'
# middles. The ends are kept as a property of the block, so that a later
# stitch finds the same ones.
proc chain_ends {core_flops first_stages} {
  set block [ord::get_db_block]
  set kept [odb::dbStringProperty_find $block scan_ends]
  if {$kept ne "NULL"} {
    return [lmap name [$kept getValue] {$block findInst $name}]
  }

  set skip [concat [lmap inst $first_stages {$inst getName}] [all_port_registers]]
  set free {}
  foreach inst $core_flops {
    if {[$inst getName] in $skip || [string match spare_* [$inst getName]]} continue
    lappend free $inst
  }
  set inset $::env(PORT_REGISTER_INSET)
  set ends {}
  foreach kind {scan_in scan_out} {
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
      set port [$block findBTerm "$kind\[$chain\]"]
      set pin [port_centre $port]
      set best ""
      foreach inst $free {
        set distance [span $pin [inst_centre $inst]]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      set free [lsearch -all -inline -not -exact $free $best]
      hold_near $best {*}[inward $port $inset] [expr {$::env(SCAN_END_REACH) - $inset}]
      lappend ends $best
    }
  }
  odb::dbStringProperty_create $block scan_ends [lmap inst $ends {$inst getName}]
  return $ends
}

# ------------------------------------------------------------------------------
# pins.tcl  Block pins by interface and edge
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/4_pdn.odb
source flow/timing.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $unit}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $unit}]

# The notch blockage reaches the die's top right corner. The rectangle's
# east strip starts at the first map memory's channel.
set notched [expr {$::env(OUTLINE_SHAPE) eq "notched"}]
if {$notched} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  set notch_x [expr {[$notch xMin] / $unit}]
  set notch_y [expr {[$notch yMin] / $unit}]
} else {
  set line_right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      set line_right [expr {max($line_right, [[$inst getBBox] xMax] / $unit)}]
    }
  }
  set strip_x [expr {$line_right + $::env(CHANNEL_WIDTH)}]
  set die_top [expr {[$die yMax] / $unit}]
}

# Spreads the ports evenly over stretches of one edge, each on a track and
# half a pin length inside the die. Side is the direction the edge faces,
# and the stretches are lists of from and to.
proc spread_over {ports layer_name side edge stretches} {
  global block unit
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {[$layer getWidth] / $unit}]
  set length [expr {2 * ceil([$layer getArea] / 2.0 / [$layer getWidth]) / $unit}]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count pitch
    set size [list $length $width]
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set size [list $width $length]
  }
  set origin [expr {$origin / $unit}]
  set pitch [expr {$pitch / $unit}]
  set inset [expr {[dict get {west 1 south 1 east -1 north -1} $side] * $length / 2}]
  set total 0.0
  foreach stretch $stretches {
    set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set step [expr {$total / [llength $ports]}]
  set along [expr {$step / 2}]
  foreach port $ports {
    set left $along
    foreach stretch $stretches {
      lassign $stretch from to
      if {$left <= $to - $from} break
      set left [expr {$left - ($to - $from)}]
    }
    set track [expr {$origin + round(($from + $left - $origin) / $pitch) * $pitch}]
    if {$side in {west east}} {
      set location [list [expr {$edge + $inset}] $track]
    } else {
      set location [list $track [expr {$edge + $inset}]]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    set along [expr {$along + $step}]
  }
}

proc spread {ports layer_name side edge from to} {
  spread_over $ports $layer_name $side $edge [list [list $from $to]]
}

# Stretches of a north or south edge between from and to that keep
# PIN_MACRO_CLEARANCE (um) from the sides of every memory within reach below
# or above the edge, and stay off the placement blockages there, so that
# each pin's buffer finds a row near it
proc clear_stretches {side edge from to} {
  global block unit
  set clearance $::env(PIN_MACRO_CLEARANCE)
  set reach [expr {2 * $::env(BOUNDARY_REACH)}]
  set stretches [list [list $from $to]]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near [expr {$side eq "north" ? $edge - [$box yMax] / $unit : [$box yMin] / $unit - $edge}]
    if {$near < 0 || $near > $reach} continue
    lappend spans [list [expr {[$box xMin] / $unit - $clearance}] [expr {[$box xMax] / $unit + $clearance}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set near [expr {$side eq "north" ? $edge - [$box yMax] / $unit : [$box yMin] / $unit - $edge}]
    if {$near < 0 || $near > $reach} continue
    lappend spans [list [expr {[$box xMin] / $unit}] [expr {[$box xMax] / $unit}]]
  }
  foreach span $spans {
    lassign $span west east
    set cut {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$east <= $a || $west >= $b} {
        lappend cut $stretch
        continue
      }
      if {$west > $a} {
        lappend cut [list $a $west]
      }
      if {$east < $b} {
        lappend cut [list $east $b]
      }
    }
    set stretches $cut
  }
  lsort -real -index 0 $stretches
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Top of the south line-store row and bottom of the north one
set middle [expr {([$die yMin] + [$die yMax]) / 2 / $unit}]
set south_top 0
set north_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    if {[$box yMin] / $unit < $middle} {
      set south_top [expr {max($south_top, [$box yMax] / $unit)}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin] / $unit)}]
    }
  }
}

# ==============================================================================
# Pixel input, west edge
# ==============================================================================
# The middle band between the line-store rows, inner two thirds
set band [expr {$north_bottom - $south_top}]
set ports [concat [bus s_axis_tdata 24] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready]
spread $ports $::env(IO_PLACER_H) west 0 \
  [expr {$south_top + $band / 6}] [expr {$north_bottom - $band / 6}]

# ==============================================================================
# Pixel output, east edge
# ==============================================================================
# Below the kernel memories that stand against the east edge
set east_bottom [expr {$notched ? $notch_y : $die_top}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] / $unit > $die_right - 2.0} {
    set east_bottom [expr {min($east_bottom, [$box yMin] / $unit)}]
  }
}
set ports [concat [bus m_axis_tdata 24] m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready]
spread $ports $::env(IO_PLACER_H) east $die_right \
  [expr {$core_bottom + 8.0}] [expr {$east_bottom - 8.0}]

# ==============================================================================
# Map input, north
# ==============================================================================
# On the notch floor, the router takes the notch beyond the die edge as a
# wide obstruction, so the pins stop one wide-metal spacing, rounded up to
# pitches, below it. Touching it gives a short and an end-of-line marker per
# pin. In the rectangle they lie on the top edge over the east strip.
set ports [concat map_clk map_rst_n [bus map_tdata 24] [bus map_tid 3] \
  map_tuser map_tlast map_tvalid map_tready]
if {$notched} {
  set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
  set pitch [$layer getPitch]
  set clearance [expr {ceil([$layer findV55Spacing $pitch $pitch] / double($pitch)) * $pitch / $unit}]
  set edge [expr {$notch_y - $clearance}]
  set stretches [clear_stretches north $edge [expr {$notch_x + 4.0}] [expr {$notch_x + 0.6 * ($die_right - $notch_x)}]]
} else {
  set edge $die_top
  set stretches [clear_stretches north $edge [expr {$strip_x + 2.0}] [expr {$die_right - 2.0}]]
}
spread_over $ports $::env(IO_PLACER_V) north $edge $stretches

# ==============================================================================
# Clock, reset and scan, south edge
# ==============================================================================
# East of the south line-store row, with clk in the middle of the group
set ports [concat [lreverse [bus scan_in 8]] scan_en clk rst_n [bus scan_out 8]]
if {$notched} {
  set stretches [clear_stretches south 0 [expr {$notch_x + 2.0}] [expr {$notch_x + 52.0}]]
} else {
  set stretches [clear_stretches south 0 [expr {$strip_x - 14.0}] [expr {$strip_x + 36.0}]]
}
spread_over $ports $::env(IO_PLACER_V) south 0 $stretches

# ==============================================================================
# Port buffers
# ==============================================================================
source flow/boundary.tcl
puts "Port buffers  [insert_port_buffers]"
global_connect

write_db $::env(RESULTS_DIR)/5_pins.odb
write_def $::env(RESULTS_DIR)/5_pins.def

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

# Spreads the ports evenly over a stretch of one edge, each on a track and
# half a pin length inside the die. Side is the direction the edge faces.
proc spread {ports layer_name side edge from to} {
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
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    if {$side in {west east}} {
      set location [list [expr {$edge + $inset}] $track]
    } else {
      set location [list $track [expr {$edge + $inset}]]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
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
  spread $ports $::env(IO_PLACER_V) north [expr {$notch_y - $clearance}] \
    [expr {$notch_x + 4.0}] [expr {$notch_x + 0.6 * ($die_right - $notch_x)}]
} else {
  spread $ports $::env(IO_PLACER_V) north $die_top [expr {$strip_x + 2.0}] [expr {$die_right - 2.0}]
}

# ==============================================================================
# Clock, reset and scan, south edge
# ==============================================================================
# East of the south line-store row, with clk in the middle of the group
set ports [concat [lreverse [bus scan_in 8]] scan_en clk rst_n [bus scan_out 8]]
if {$notched} {
  spread $ports $::env(IO_PLACER_V) south 0 [expr {$notch_x + 2.0}] [expr {$notch_x + 52.0}]
} else {
  spread $ports $::env(IO_PLACER_V) south 0 [expr {$strip_x - 14.0}] [expr {$strip_x + 36.0}]
}

write_db $::env(RESULTS_DIR)/5_pins.odb
write_def $::env(RESULTS_DIR)/5_pins.def

# ------------------------------------------------------------------------------
# macros.tcl  Line store, map store and kernel memories
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/2_scan_swap.odb
source flow/timing.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set left_x [expr {[$core xMin] / $unit}]
set bottom_y [expr {[$core yMin] / $unit}]
set right_x [expr {[$core xMax] / $unit}]
set top_y [expr {[$core yMax] / $unit}]

# The notch blockage reaches the die's top right corner, and starts one
# margin beyond the core's inner corner
set notched [expr {$::env(OUTLINE_SHAPE) eq "notched"}]
if {$notched} {
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  set notch_x [expr {[$notch xMin] / $unit - $::env(CORE_MARGIN)}]
  set notch_y [expr {[$notch yMin] / $unit - $::env(CORE_MARGIN)}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $unit}]
proc snap {length} {
  global site_width
  return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}
set channel [snap $::env(CHANNEL_WIDTH)]

# Wide-metal spacing of the memory obstructions on M4
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [expr {[$m4 getPitch] / $unit}]
set wide_spacing [expr {[$m4 findV55Spacing [$m4 getPitch] [$m4 getPitch]] / $unit}]

# Memories of one kind, in the order of the indices in their names
proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set key [lmap index [regexp -all -inline {\d+} [$inst getName]] {format %06d $index}]
      lappend found [list [join $key .] [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 2}]
}

# The placer moves a memory to the nearest M4 track for its pins. One that
# must stay above or below its given y is moved back by a pitch.
proc place {inst x y orientation side} {
  global unit
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / $unit}]
  set placed [expr {[[$inst getBBox] yMin] / $unit}]
  $inst setPlacementStatus PLACED
  if {$side eq "above" && $placed < $y - 1e-6} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$placed + $pitch}]] \
      -orientation $orientation -exact
  } elseif {$side eq "below" && $placed > $y + 1e-6} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$placed - $pitch}]] \
      -orientation $orientation -exact
  }
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Line store
# ==============================================================================
# Memories 0-4 (slots 0-3) form the north row and 5-9 (slots 4-7) the south
# row. Pins are on the west edge in R0, so MY faces east. Each row is a facing
# pair, a back-to-back pair, a facing pair and a last memory facing the east
# channel. The north row is mirrored top to bottom to bring its clock pins
# down to the middle band.
set line_store [memories fakeram7_256x256]
set line_master [[lindex $line_store 0] getMaster]
set line_width [snap [expr {[$line_master getWidth] / $unit}]]
set line_height [expr {[$line_master getHeight] / $unit}]

# A back-to-back pair stands one wide-metal spacing apart, rounded up to
# whole sites. Their M1-M4 obstructions cover the whole memory, and 14 nm
# apart they are a spacing marker on every layer.
set line_pair [snap [expr {[$line_master getWidth] / $unit + $wide_spacing}]]

set columns {}
foreach {offset orientation} [list \
  0                                                        MY \
  [expr {$line_width + $channel}]                          R0 \
  [expr {$line_width + $channel + $line_pair}]             MY \
  [expr {2 * $line_width + 2 * $channel + $line_pair}]     R0 \
  [expr {2 * $line_width + 2 * $channel + 2 * $line_pair}] MY] {
  lappend columns [expr {$left_x + $offset}] $orientation
}
set row_end [expr {3 * $line_width + 2 * $channel + 2 * $line_pair}]
set north_y [expr {$top_y - $line_height}]

foreach {x orientation} $columns memory [lrange $line_store 0 4] {
  place $memory $x $north_y [dict get {R0 MX MY R180} $orientation] below
}
foreach {x orientation} $columns memory [lrange $line_store 5 9] {
  place $memory $x $bottom_y $orientation above
}

# The north east channel of the notched outline runs on to the notch wall.
# In the rectangle both east channels have the planned width, and the strip
# beyond them holds the map and kernel memories.
if {$notched} {
  set north_east [expr {$notch_x - $left_x - $row_end}]
} else {
  set north_east $channel
  set strip_x [expr {$left_x + $row_end + $channel}]
  puts [format "East strip     %8.2f um" [expr {$right_x - $strip_x}]]
}
puts [format "East channel   %8.2f um" $north_east]

# Channels
# The channels carry the memory pins and get no cells, so no rails or straps.
# Each blockage runs to the row halo beyond the memories, rounded out to whole
# rows so that no row is left half under it.
set halo $::env(MACRO_ROWS_HALO_Y)
set row_height [expr {[$site getHeight] / $unit}]
set south_top [expr {[[[lindex $line_store 9] getBBox] yMax] / $unit + $halo}]
set south_top [expr {$bottom_y + ceil(($south_top - $bottom_y) / $row_height - 1e-6) * $row_height}]
set north_bottom [expr {[[[lindex $line_store 0] getBBox] yMin] / $unit - $halo}]
set north_bottom [expr {$bottom_y + floor(($north_bottom - $bottom_y) / $row_height + 1e-6) * $row_height}]
set second_channel [expr {2 * $line_width + $channel + $line_pair}]
foreach {left right} [list \
  $line_width [expr {$line_width + $channel}] \
  $second_channel [expr {$second_channel + $channel}]] {
  set left [expr {$left_x + $left}]
  set right [expr {$left_x + $right}]
  create_blockage -region [list $left $bottom_y $right $south_top]
  create_blockage -region [list $left $north_bottom $right $top_y]
}

set left [expr {$left_x + $row_end}]
create_blockage -region [list $left $bottom_y [expr {$left + $channel}] $south_top]
create_blockage -region [list $left $north_bottom [expr {$left + $north_east}] $top_y]

# Mouths
# The wires of a channel fan out into the middle band at its mouth. A soft
# blockage keeps the global placer out of it, so cell pins do not take those
# tracks. The legalizer and repair may still use it.
set mouth_depth $::env(CHANNEL_MOUTH_DEPTH)
set flare 6.0
foreach left [list $line_width $second_channel] {
  set left [expr {$left_x + $left - $flare}]
  set right [expr {$left + $channel + 2 * $flare}]
  create_blockage -region [list $left $south_top $right [expr {$south_top + $mouth_depth}]] -soft
  create_blockage -region [list $left [expr {$north_bottom - $mouth_depth}] $right $north_bottom] -soft
}

# ==============================================================================
# Map store
# ==============================================================================
# A row hanging from the notch floor, each memory with its own west channel.
# The map pins above them reach down on M5, which the memories leave free.
# In the rectangle's east strip the row stands level with the north
# line-store row, between the map logic under the top edge's pins and the
# kernel column, and the channels share what the memories leave of the
# strip's width.
set map_store [memories fakeram7_256x32]
set map_master [[lindex $map_store 0] getMaster]
set map_width [snap [expr {[$map_master getWidth] / $unit}]]
set map_height [expr {[$map_master getHeight] / $unit}]
if {$notched} {
  set map_channel [snap 18.0]
  set x [snap [expr {$notch_x + $map_channel}]]
  set map_top $notch_y
} else {
  set map_count [llength $map_store]
  set map_channel [expr {floor(($right_x - $strip_x - $map_count * $map_width) / $map_count / $site_width) * $site_width}]
  set x [expr {$strip_x + $map_channel}]
  set map_top [expr {[[[lindex $line_store 0] getBBox] yMin] / $unit + $map_height}]
}
puts [format "Map channels   %8.2f um" $map_channel]

foreach memory $map_store {
  place $memory $x [expr {$map_top - $map_height}] $::env(MAP_ORIENTATION) below
  set x [expr {$x + $map_width + $map_channel}]
}

# ==============================================================================
# Kernel memories
# ==============================================================================
# One column against the east edge under the notch floor, pins to the west.
# The lowest pin (rd_out[0]) is 48 nm above the memory edge, closer than the
# wide-metal spacing to the memory below, so the memories stand one spacing
# apart, rounded up to M4 pitches to keep the pins on track.
set kernel [memories fakeram7_64x28]
set kernel_master [[lindex $kernel 0] getMaster]
set kernel_width [expr {[$kernel_master getWidth] / $unit}]
set kernel_height [expr {[$kernel_master getHeight] / $unit}]
set kernel_gap [expr {ceil($wide_spacing / $m4_pitch - 1e-6) * $m4_pitch}]
set kernel_count [llength $kernel]

set column_height [expr {$kernel_count * $kernel_height + ($kernel_count - 1) * $kernel_gap}]
set kernel_x [expr {$right_x - [snap $kernel_width]}]
if {$notched} {
  set y [expr {$notch_y - $column_height}]
} else {
  set band_middle [expr {($south_top + $north_bottom) / 2}]
  set y [expr {$band_middle - $column_height / 2}]
}

# A kernel memory's grid reaches the supply only through the M9 straps that
# cross its own M8 pair, so the column must lie under a VDD and a VSS strap
set mesh_first [expr {$left_x + $::env(PDN_MESH_OFFSET) - $::env(PDN_MESH_WIDTH) / 2}]
set mesh_pair [expr {2 * $::env(PDN_MESH_WIDTH) + $::env(PDN_MESH_SPACING)}]
set pair [expr {floor(($kernel_x - $mesh_first) / $::env(PDN_MESH_PITCH))}]
set pairs {}
foreach step {0 1} {
  set pair_left [expr {$mesh_first + ($pair + $step) * $::env(PDN_MESH_PITCH)}]
  if {$pair_left >= $kernel_x && $pair_left + $mesh_pair <= $kernel_x + $kernel_width} {
    lappend pairs [format %.2f $pair_left]
  }
}
puts [format "Kernel column  %8.2f to %8.2f um, M9 pairs from %s" $kernel_x \
  [expr {$kernel_x + $kernel_width}] [expr {[llength $pairs] ? $pairs : "none"}]]

foreach memory $kernel {
  place $memory $kernel_x $y R0 below
  set y [expr {$y + $kernel_height + $kernel_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-60s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
      [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
  }
}

write_db $::env(RESULTS_DIR)/3_macros.odb

# ------------------------------------------------------------------------------
# image_floorplan.tcl  Floorplan picture with macros, cells, trunk and spares
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# ==============================================================================
# Clock trunk
# ==============================================================================
# The clk tree is walked from its port through buffers and clock gates. A net
# is trunk when a tree cell drives it and it feeds at least one more, which
# leaves out the root stub and the leaf nets to the registers and memories.
set tree_cell {^(BUF|HB|INV|ICG)}
set queue [list [[$block findBTerm clk] getNet]]
set trunk {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driven 0
  set feeds 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp $tree_cell [[$inst getMaster] getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driven 1
      continue
    }
    set feeds 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$driven && $feeds} {
    lappend trunk [$net getName]
  }
}
puts "Clock trunk: [llength $trunk] nets"

# ==============================================================================
# Cells, macros and spares
# ==============================================================================
set cells {}
set macros {}
set spares {}
set used {}
set taken {}
if {[info exists ::env(IMAGE_USED)]} {
  set channel [open $::env(IMAGE_USED)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(spare_\S+)} $line -> name]} {
      lappend taken $name
    }
  }
  close $channel
}
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $name
  } elseif {[regexp {^spare_([0-9]{3})_} $name -> cluster]} {
    if {$name in $taken} {
      lappend used $name
    } else {
      lappend spares $name
    }
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] low_x low_y high_x high_y
      dict set clusters $cluster [list [expr {min($low_x, [$box xMin])}] [expr {min($low_y, [$box yMin])}] \
        [expr {max($high_x, [$box xMax])}] [expr {max($high_y, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $name
  }
}
puts "Spare cells: [llength $spares] free and [llength $used] used, in [dict size $clusters] clusters"

# ==============================================================================
# Pin labels
# ==============================================================================
# One label an edge names the interfaces whose pins sit on it (s_axis_tdata
# and map_clk give s_axis and map). A pin points into the die, so its long
# side tells a vertical edge from a horizontal one, and the die center tells
# which of the two. The notch edge counts as top.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  if {[$box dx] > [$box dy]} {
    set edge [expr {$x < [$die xCenter] ? "left" : "right"}]
  } else {
    set edge [expr {$y < [$die yCenter] ? "bottom" : "top"}]
  }
  set interface [regsub {_(t[a-z]+|in|out|en|clk|rst_n)$} [regsub {\[.*\]$} [$bterm getName] {}] {}]
  dict lappend edges $edge [list $x $y $interface]
}

set labels {}
dict for {edge pins} $edges {
  set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0 / $dbu}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0 / $dbu}]
  switch $edge {
    left   { set x [expr {$x - 10}]; set anchor "right center" }
    right  { set x [expr {$x + 10}]; set anchor "left center" }
    bottom { set y [expr {$y - 10}]; set anchor "top center" }
    top    { set y [expr {$y + 10}]; set anchor "bottom center" }
  }
  set names [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  lappend labels [list $x $y $anchor [join $names ", "]]
}

# ==============================================================================
# Picture
# ==============================================================================
# Display controls, highlights and labels work only once the GUI runs, so the
# drawing is a proc that gui::show calls. Cells, macros, trunk, spares and
# used spares are the highlight groups 0, 2, 3, 4 and 5 (green, cyan,
# magenta, red and yellow),
# because a higher group is drawn over a lower one. A highlighted net is
# drawn on every layer, but the trunk leaves M6 and M7 only for pin stubs
# well under a pixel. Pin markers are drawn only with pin names on and the
# pin layers (M4 and M5) shown, and the names themselves are too small to
# appear.
set margin 50
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin / 2}] \
  [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin / 2}]]

# A cluster is one row high, under a pixel in the picture, so a marker is
# drawn on its center as well, a yellow one where an ECO uses its spares
set in_use {}
foreach name $used {
  regexp {^spare_([0-9]{3})_} $name -> cluster
  lappend in_use $cluster
}
set markers {}
dict for {cluster box} $clusters {
  lassign $box low_x low_y high_x high_y
  set colour [expr {$cluster in $in_use ? "yellow" : "red"}]
  lappend markers [list [expr {($low_x + $high_x) / 2.0 / $dbu}] [expr {($low_y + $high_y) / 2.0 / $dbu}] $colour]
}

proc draw_floorplan {cells macros trunk spares used markers labels area picture} {
  gui::set_display_controls "*" visible false
  foreach layer {M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Misc/Labels" visible true

  foreach name $cells {
    gui::highlight_inst $name 0
  }
  foreach name $macros {
    gui::highlight_inst $name 2
  }
  foreach name $trunk {
    gui::highlight_net $name 3
  }
  foreach name $spares {
    gui::highlight_inst $name 4
  }
  foreach name $used {
    gui::highlight_inst $name 5
  }
  foreach marker $markers {
    lassign $marker x y colour
    add_label -position [list $x $y] -anchor center -color $colour -size 10 "+"
  }
  foreach label $labels {
    lassign $label x y anchor text
    add_label -position [list $x $y] -anchor $anchor -color white $text
  }

  save_image -area $area -width 800 $picture
}

gui::show [list draw_floorplan $cells $macros $trunk $spares $used $markers $labels $area $::env(IMAGE_PNG)] false

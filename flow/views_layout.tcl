# ------------------------------------------------------------------------------
# views_layout.tcl  Netlists and LEF abstract of the routed block
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$block getDefUnits])}]

proc um {value} {
  global unit
  set text [format %.4f [expr {$value / $unit}]]
  regsub {\.?0+$} $text {} text
  return $text
}

# ==============================================================================
# Netlists
# ==============================================================================
# Fill, taps and other cells without a signal pin stay out of both
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [llength [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]]
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)

# ==============================================================================
# Outline and notch
# ==============================================================================
set die [$block getDieArea]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {lassign $point x y; list $x $y}]

# The notch is what the die's box holds beyond the outline, found as the
# box's corner that the outline does not reach.
set corners [list [list [$die xMin] [$die yMin]] [list [$die xMin] [$die yMax]] \
               [list [$die xMax] [$die yMax]] [list [$die xMax] [$die yMin]]]
set notch {}
foreach corner $corners {
  if {$corner in $outline} continue
  foreach point $outline {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lassign $corner corner_x corner_y
      set notch [list [expr {min($x, $corner_x)}] [expr {min($y, $corner_y)}] \
                   [expr {max($x, $corner_x)}] [expr {max($y, $corner_y)}]]
    }
  }
}
set notched [expr {$::env(OUTLINE_SHAPE) eq "notched"}]
if {!$notched} {
  set outline [lsort -unique $outline]
  if {[llength $outline] != 4 || $notch ne ""} {
    error "the outline has [llength $outline] points; a plain rectangle is expected"
  }
  set outline $corners
} elseif {[llength $outline] != 6 || $notch eq ""} {
  error "the outline has [llength $outline] points; one notched corner (six points) is expected"
}

# Nothing of the block may lie in the notch, or the top could not use it.
# The rectangle has no notch, and an empty box holds nothing.
if {!$notched} {
  set notch [list 0 0 0 0]
}
proc inside {box} {
  global notch
  lassign $notch x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
set intruders 0
foreach inst [$block getInsts] {
  if {[inside [$inst getBBox]]} {
    puts "in the notch: instance [$inst getName]"
    incr intruders
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside $box]} {
        puts "in the notch: special wire of [$net getName]"
        incr intruders
        break
      }
    }
  }
  # A wire's box can reach over the notch's corner while its shapes pass
  # round it, so the shapes decide
  set wire [$net getWire]
  if {$wire ne "NULL" && [llength [set bounds [$wire getBBox]]] && [inside $bounds]} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[inside [$shape getBox]]} {
        puts "in the notch: wire of [$net getName]"
        incr intruders
        break
      }
    }
  }
}
if {$intruders} {
  error "$intruders shapes lie in the notch"
}

# ==============================================================================
# Pins
# ==============================================================================
set pins {}
set supply_boxes {}
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$term getSigType] in {POWER GROUND}} {
        dict lappend supply_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $shapes]} {
    error "pin [$term getName] has no shape"
  }
  lappend pins [list [$term getName] [$term getIoType] [$term getSigType] $shapes]
}

# ==============================================================================
# Obstructions
# ==============================================================================
# Rectangles minus rectangles, each cut leaving up to four pieces
proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $box
      continue
    }
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  }
  return $pieces
}

# The body is the die less the notch, as two rectangles
set body [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
if {$notched} {
  set body [subtract $body $notch]
}

# Each pin keeps its layer's spacing clear around it, and a free lane out
# to the nearest edge of the outline. The map pins stop short of the notch
# floor, and the top reaches them through that lane.
set edges {}
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  lappend edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
proc lane {shape} {
  global edges
  lassign $shape layer x0 y0 x1 y1
  set best ""
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && $y0 < $ey1 && $y1 > $ey0} {
      set gap [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
      set box [list [expr {min($x0, $ex0)}] $y0 [expr {max($x1, $ex0)}] $y1]
    } elseif {$ey0 == $ey1 && $x0 < $ex1 && $x1 > $ex0} {
      set gap [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
      set box [list $x0 [expr {min($y0, $ey0)}] $x1 [expr {max($y1, $ey0)}]]
    } else {
      continue
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $box]
    }
  }
  if {$best eq ""} {
    error "pin shape $shape faces no edge of the outline"
  }
  lindex $best 1
}
set cuts {}
foreach pin $pins {
  foreach shape [lindex $pin 3] {
    set space [[$tech findLayer [lindex $shape 0]] getSpacing]
    lassign [lane $shape] x0 y0 x1 y1
    dict lappend cuts [lindex $shape 0] [list [expr {$x0 - $space}] [expr {$y0 - $space}] \
                                          [expr {$x1 + $space}] [expr {$y1 + $space}]]
  }
}

set obstructions {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  set covered [expr {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= 9}]
  if {[$layer getType] eq "CUT" && [regexp {^V([1-8])$} $name]} {
    set covered 1
  }
  if {!$covered} continue
  set boxes $body
  if {[dict exists $cuts $name]} {
    foreach cut [dict get $cuts $name] {
      set boxes [subtract $boxes $cut]
    }
  }
  dict set obstructions $name $boxes
}

# ==============================================================================
# LEF
# ==============================================================================
lassign $notch nx0 ny0 nx1 ny1
set lef [open $::env(VIEWS_LEF) w]
puts $lef "# Generated by flow/views_layout.tcl (make views) from [file tail $::env(VIEWS_DB)]"
if {$notched} {
  puts $lef "# The technology LEF has no OVERLAP layer, so the outline's notch is kept"
  puts $lef "# free of obstructions on every layer and given as the property NOTCH"
  puts $lef "# (x0 y0 x1 y1 in microns), for the top to place other cells there."
}
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "PROPERTYDEFINITIONS"
if {$notched} {
  puts $lef "  MACRO NOTCH STRING ;"
}
puts $lef "  MACRO OUTLINE STRING ;"
puts $lef "END PROPERTYDEFINITIONS"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
if {$notched} {
  puts $lef "  PROPERTY NOTCH \"[um $nx0] [um $ny0] [um $nx1] [um $ny1]\" ;"
}
puts $lef "  PROPERTY OUTLINE \"[join [lmap point $outline {lassign $point x y; format "%s %s" [um $x] [um $y]}] { }]\" ;"
foreach pin $pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
dict for {layer boxes} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach box [lsort -index 1 -integer [lsort -index 0 -integer $boxes]] {
    lassign $box x0 y0 x1 y1
    puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
if {$notched} {
  puts "LEF: [llength $pins] pins, notch [um $nx0] [um $ny0] [um $nx1] [um $ny1]"
} else {
  puts "LEF: [llength $pins] pins, rectangle [um [$die dx]] by [um [$die dy]]"
}

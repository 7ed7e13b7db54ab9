# ------------------------------------------------------------------------------
# spares.tcl  Spare cell clusters where the logic lies
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/6_stitch.odb
source flow/timing.tcl
source flow/scan_chains.tcl
source flow/boundary.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set pitch [expr {round($::env(SPARE_PITCH) * $unit)}]

# ==============================================================================
# Where the logic lies
# ==============================================================================
# The first placement gives the places of the logic, and the pins those of
# the port buffers that come later. Each grid square of the pitch that holds
# some of them gets a cluster on their centroid, unless one already stands
# within half a pitch. Clusters are then added on the point furthest from
# any, until every point lies within SPARE_COVER of one. That leaves the
# rest of SPARE_REACH for what the final placement moves.
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set points {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
  lassign [location $inst] x y
  lappend points $x $y
  if {[string match SDFH* [$master getName]]} {
    lappend flops [list $x $y [clock_port [[$inst findITerm CLK] getNet]]]
  }
}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centroid of the points in each square of a pitch, squares in order
proc square_centroids {points pitch} {
  global origin_x origin_y
  set sums [dict create]
  foreach {x y} $points {
    set square [list [expr {($x - $origin_x) / $pitch}] [expr {($y - $origin_y) / $pitch}]]
    if {[dict exists $sums $square]} {
      lassign [dict get $sums $square] sum_x sum_y count
      dict set sums $square [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    } else {
      dict set sums $square [list $x $y 1]
    }
  }
  set centroids {}
  foreach square [lsort -dictionary [dict keys $sums]] {
    lassign [dict get $sums $square] sum_x sum_y count
    lappend centroids [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  return $centroids
}

proc nearest_distance {x y} {
  global centres
  set best 1e18
  foreach {centre_x centre_y} $centres {
    set best [expr {min($best, hypot($centre_x - $x, $centre_y - $y))}]
  }
  return $best
}

set centres {}
foreach {x y} [square_centroids $points $pitch] {
  if {[nearest_distance $x $y] > $pitch / 2} {
    lappend centres $x $y
  }
}

set cover [expr {$::env(SPARE_COVER) * $unit}]
set distances [lmap {x y} $points {nearest_distance $x $y}]
while 1 {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $cover} break
  set new_x [lindex $points [expr {2 * $worst_index}]]
  set new_y [lindex $points [expr {2 * $worst_index + 1}]]
  lappend centres $new_x $new_y
  set index 0
  foreach {x y} $points {
    set distance [expr {hypot($new_x - $x, $new_y - $y)}]
    if {$distance < [lindex $distances $index]} {
      lset distances $index $distance
    }
    incr index
  }
}

# Dense clusters: the registers where a change of the output format or of a
# configuration bit lands, by square of the dense pitch
set dense_pitch [expr {round($::env(SPARE_DENSE_PITCH) * $unit)}]
set dense_points {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach pattern $::env(SPARE_DENSE_REGISTERS) {
    if {[string match $pattern $name]} {
      lappend dense_points {*}[location $inst]
      break
    }
  }
}
set standard_count [expr {[llength $centres] / 2}]
foreach {x y} [square_centroids $dense_points $dense_pitch] {
  if {[nearest_distance $x $y] > $dense_pitch / 2} {
    lappend centres $x $y
  }
}

# A cluster's flop takes the clock of the flop placed nearest to it, so the
# clusters beside the map logic get map_clk
proc nearest_clock {x y} {
  global flops
  set best clk
  set best_distance 1e18
  foreach flop $flops {
    lassign $flop flop_x flop_y port
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $port
      set best_distance $distance
    }
  }
  return $best
}

# ==============================================================================
# Clusters
# ==============================================================================
# Each cluster is a row of the cells below on the centre of its square, with
# one tie cell on every input. The flop is a clock sink in its own domain,
# with SE on scan_en and D on the tie net, and the chains take it in when
# placement stitches them again.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] map_clk [[$block findBTerm map_clk] getNet]]
set scan_enable [port_inner_net scan_en]
set functions {INV inv BUF buf NAND2 nand2 NOR2 nor2 AOI21 aoi21 OAI21 oai21 XOR2 xor2 SDFH flop}

# The word of a spare in its name is its function, and a second master of
# one function adds its drive (BUFx4 beside BUFx12f gives bufx4)
proc function_word {name} {
  global functions
  regexp {^([A-Z]+[0-9]*)} $name -> stem
  set word [dict get $functions $stem]
  foreach {other count} [concat $::env(SPARE_CELLS) $::env(SPARE_DENSE_CELLS)] {
    if {$other eq $name} break
    regexp {^([A-Z]+[0-9]*)} $other -> other_stem
    if {$other_stem eq $stem} {
      regexp {^[A-Z]+[0-9]*(x[0-9a-z]+)_} $name -> drive
      return $word[string tolower $drive]
    }
  }
  return $word
}

# Free stretches of row: the rows less the taps and the placement blockages
# of the channels and the notch. The logic is placed again by global
# placement round the clusters, so it is not in the way here.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stretches [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend stretches [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [dict keys $stretches] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Left edge and orientation of the free stretch nearest to a point, searched
# row by row outwards from it
set spacing [expr {$::env(SPARE_SPACING) * $unit}]
set placed_centres {}
proc far_from_clusters {x y} {
  global placed_centres spacing
  foreach {other_x other_y} $placed_centres {
    if {hypot($other_x - $x, $other_y - $y) < $spacing} {
      return 0
    }
  }
  return 1
}

proc free_place {centre_x centre_y width} {
  global stretches taken site_width
  set candidates [lsort -real -index 0 [lmap y [dict keys $stretches] {list [expr {abs($y - $centre_y)}] $y}]]
  foreach candidate $candidates {
    set y [lindex $candidate 1]
    foreach stretch [dict get $stretches $y] {
      lassign $stretch row_low row_high orient
      set start [expr {$row_low + round(($centre_x - $width / 2 - $row_low) / double($site_width)) * $site_width}]
      for {set step 0} {$step < 200} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$x < $row_low || $x + $width > $row_high} continue
          set free 1
          if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
                break
              }
            }
          }
          if {$free && [far_from_clusters [expr {$x + $width / 2}] $y]} {
            dict lappend taken $y [list $x [expr {$x + $width}]]
            return [list $x $y $orient]
          }
        }
      }
    }
  }
  error "no room for a spare cluster near $centre_x $centre_y"
}

set spares {}
set cluster 0
foreach {centre_x centre_y} $centres {
  set prefix [format spare_%03d $cluster]
  set mix [expr {$cluster < $standard_count ? $::env(SPARE_CELLS) : $::env(SPARE_DENSE_CELLS)}]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]

  foreach {name number} $mix {
    set master [$db findMaster $name]
    set function [function_word $name]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_$index]
      foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} continue
        switch [[$term getMTerm] getName] {
          CLK     { $term connect [dict get $clock_nets [nearest_clock $centre_x $centre_y]] }
          SE      { $term connect $scan_enable }
          SI      { }
          default { $term connect $low }
        }
      }
      lappend members $inst
    }
  }

  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_place $centre_x $centre_y $width] x y orient
  lappend placed_centres [expr {$x + $width / 2}] $y
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  lappend spares {*}$members
  incr cluster
}
puts "Spare clusters [format %6d $cluster], [expr {$cluster - $standard_count}] of them dense"
puts "Spare cells    [format %6d [expr {[llength $spares] - $cluster}]] and $cluster tie cells"

# ==============================================================================
# Repair stays off
# ==============================================================================
# Repair must neither size nor remove a spare. The flops stay free of
# dont_touch, which the tree builder refuses on a sink.
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

global_connect

write_db $::env(RESULTS_DIR)/6_spares.odb

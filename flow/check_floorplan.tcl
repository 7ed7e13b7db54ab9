# ------------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, macro and scan targets on a DEF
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
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-6s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global unit
  return [expr {$value / $unit}]
}

proc note {name detail} {
  puts [format "       %-20s %s" $name $detail]
}

# A setting of the port boundary. The check cannot run without it.
proc setting {name} {
  if {![info exists ::env($name)]} {
    result settings 0 "$name is not set"
    puts "$::failures checks failed"
    exit 1
  }
  return $::env($name)
}

# Centre of a port's pin or of a cell, in um
proc centre {object} {
  set box [$object getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc span {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc fixed {inst} {
  expr {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}}
}

proc register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

proc repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# ==============================================================================
# Outline
# ==============================================================================
# The notch corner is the one die vertex inside the bounding box. The
# rectangle has four vertices and none inside.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x {}
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  dict set corners "[$point x] [$point y]" 1
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] &&
      [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_x [$point x]
    set notch_y [$point y]
  }
}
set notched [expr {$::env(OUTLINE_SHAPE) eq "notched"}]
if {$notched} {
  result outline [expr {$notch_x ne ""}] "die has a notch corner"
  if {$notch_x eq ""} {
    exit 1
  }
  set width_share [expr {double([$die xMax] - $notch_x) / [$die dx]}]
  set height_share [expr {double([$die yMax] - $notch_y) / [$die dy]}]
  result notch_size [expr {abs($width_share - $::env(NOTCH_WIDTH_SHARE)) < 0.02 &&
                           abs($height_share - $::env(NOTCH_HEIGHT_SHARE)) < 0.02}] \
    [format "notch %.3f of the width, %.3f of the height" $width_share $height_share]
} else {
  set vertices [dict size $corners]
  result outline [expr {$notch_x eq "" && $vertices == 4}] \
    [format "die of %d vertices, %.2f x %.2f um" $vertices [um [$die dx]] [um [$die dy]]]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
}

# ==============================================================================
# Utilization on the core
# ==============================================================================
# The core lies one margin inside the die all round, the notch included
set margin [expr {$::env(CORE_MARGIN) * $unit}]
set core_area [expr {(([$die dx] - 2 * $margin) * ([$die dy] - 2 * $margin) -
  ([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)) / $unit / $unit}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
    [format "%.1f%% of %.0f um2, target %s%%" $utilization $core_area $::env(CORE_UTILIZATION)]
} else {
  puts [format "       %-20s %.1f%% of %.0f um2" utilization $utilization $core_area]
}

# ==============================================================================
# Nothing in the notch
# ==============================================================================
if {$notched} {
  set intruders {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] > $notch_x && [$wire yMax] > $notch_y} {
          lappend intruders "strap of [$net getName]"
          break
        }
      }
    }
  }
  result notch [expr {[llength $intruders] == 0}] \
    "[llength $intruders] objects in the notch [lrange $intruders 0 2]"
}

# ==============================================================================
# Pins
# ==============================================================================
# Each port lies on its edge and layer. West and east are the die's sides,
# north is the notch floor or the rectangle's top edge, south is the bottom.
set rules {
  {s_axis_*}                    west  M4
  {m_axis_*}                    east  M4
  {map_*}                       north M5
  {clk rst_n scan_en scan_in* scan_out*} south M5
}
# Pins on the notch floor may stop short of it by the M5 wide-metal spacing,
# rounded up to pitches, which the router needs between a pin and the notch.
set m5 [[ord::get_db_tech] findLayer M5]
set pitch [$m5 getPitch]
set notch_clearance [expr {int(ceil([$m5 findV55Spacing $pitch $pitch] / double($pitch))) * $pitch}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  set layer_name ""
  foreach {patterns want_side want_layer} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $want_side
        set layer_name $want_layer
      }
    }
  }
  if {$side eq ""} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east  {set on_edge [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $notch_y}]}
        north {set on_edge [expr {$notched ?
                                  [$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $notch_clearance &&
                                  [$box xMin] >= $notch_x : [$box yMax] == [$die yMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on_edge || $layer ne $layer_name} {
        lappend misplaced "$name ($layer)"
      }
    }
  }
}
result pins [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 2]"

# ==============================================================================
# Port buffers
# ==============================================================================
# Every port but the clocks drives or is driven by exactly one buffer of the
# stated cell, fixed within BOUNDARY_REACH of its pin. An output that a tie
# cell drives stays on it.
set clock_ports [setting CLOCK_PORTS]
set boundary_reach [setting BOUNDARY_REACH]
set boundary_cells [dict create INPUT [setting BOUNDARY_INPUT_CELL] OUTPUT [setting BOUNDARY_OUTPUT_CELL]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
    lappend ports [list [$bterm getName] $bterm]
  }
}
set ports [lmap entry [lsort -dictionary -index 0 $ports] {lindex $entry 1}]

# Source of a net behind any buffers and inverters
proc source_cell {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![repeater [$driver getMaster]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set faults {}
set tied {}
set constant {}
set buffers 0
set farthest 0.0
set farthest_port ""
foreach bterm $ports {
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $iterms] == 0} {
    lappend faults "$name has no buffer"
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set cell [[$inst getMaster] getName]
  if {$direction eq "OUTPUT" && [llength $iterms] == 1 && [string match TIE* $cell]} {
    lappend tied $name
    continue
  }
  # Before placement a constant output shares its tie cell with the other
  # constant pins of synthesis; the placer's tie repair gives each its own,
  # which the placed stage holds by the rule above.
  if {$stage eq "floorplan" && $direction eq "OUTPUT"} {
    set source ""
    foreach iterm $iterms {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set source [$iterm getInst]
      }
    }
    if {$source ne "" && [string match TIE* [[$source getMaster] getName]]} {
      lappend tied $name
      continue
    }
  }
  if {[llength $iterms] > 1} {
    set names [lmap iterm $iterms {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend faults "$name has [llength $iterms] cells on its net ([join [lrange $names 0 2]])"
    continue
  }
  set want [dict get $boundary_cells $direction]
  if {$cell ne $want || [[lindex $iterms 0] getIoType] ne $direction} {
    lappend faults "$name on [$inst getName]/[[[lindex $iterms 0] getMTerm] getName] ($cell), not a $want"
    continue
  }
  incr buffers
  set distance [span [centre $bterm] [centre $inst]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port $name
  }
  if {![fixed $inst]} {
    lappend faults "$name buffer [$inst getName] is [$inst getPlacementStatus]"
  }
  if {$distance > $boundary_reach} {
    lappend faults [format "%s buffer %s at %.2f um" $name [$inst getName] $distance]
  }
  if {$direction eq "OUTPUT"} {
    set source [source_cell [[$inst findITerm A] getNet]]
    if {$source ne "" && [string match TIE* [[$source getMaster] getName]]} {
      lappend constant $name
    }
  }
}
result port_buffers [expr {[llength $ports] > 0 && [llength $faults] == 0}] \
  [format "%d ports, %d buffers, %d on tie cells, largest %.2f um (%s), reach %s um" \
     [llength $ports] $buffers [llength $tied] $farthest $farthest_port $boundary_reach]
foreach fault $faults {
  note port_buffers $fault
}
if {[llength $tied]} {
  note port_buffers "on tie cells: [join $tied]"
}
if {[llength $constant]} {
  note port_buffers "buffered, behind a tie cell: [join $constant]"
}

# ==============================================================================
# Pin clearance from the memories
# ==============================================================================
# A north or south pin keeps PIN_MACRO_CLEARANCE from the sides of each
# memory whose near edge lies within twice BOUNDARY_REACH of the pin's edge,
# so that no pin stands over a memory
set clearance [setting PIN_MACRO_CLEARANCE]
set band [expr {2 * $boundary_reach}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set crowded {}
set edge_pins 0
set nearest ""
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
    set line [$box yMin]
  } elseif {[$box yMax] == [$die yMax] || ($notched && [$box xMin] >= $notch_x &&
            [$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $notch_clearance)} {
    set side north
    set line [$box yMax]
  } else {
    continue
  }
  incr edge_pins
  set x [lindex [centre $bterm] 0]
  foreach inst $memories {
    set body [$inst getBBox]
    set gap [um [expr {$side eq "south" ? [$body yMin] - $line : $line - [$body yMax]}]]
    if {$gap < 0 || $gap > $band} continue
    set offset [expr {max([um [$body xMin]] - $x, $x - [um [$body xMax]])}]
    if {$nearest eq "" || $offset < [lindex $nearest 0]} {
      set nearest [list $offset [$bterm getName] [$inst getName]]
    }
    if {$offset < 0} {
      lappend crowded "[$bterm getName] over [$inst getName]"
    } elseif {$offset < $clearance} {
      lappend crowded [format "%s %.2f um from the side of %s" [$bterm getName] $offset [$inst getName]]
    }
  }
}
if {$nearest eq ""} {
  set nearest_text "no memory within $band um of a north or south pin"
} elseif {[lindex $nearest 0] < 0} {
  set nearest_text "[lindex $nearest 1] over [lindex $nearest 2]"
} else {
  set nearest_text [format "nearest %.2f um (%s, %s)" {*}$nearest]
}
result pin_clearance [expr {$edge_pins > 0 && [llength $crowded] == 0}] \
  "$edge_pins north and south pins, $nearest_text, clearance $clearance um"
foreach fault $crowded {
  note pin_clearance $fault
}

# ==============================================================================
# Memories
# ==============================================================================
# The north row is mirrored top to bottom, each memory faces its channel, and
# a channel at least 80% of the planned width lies on the pin side.
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set row [expr {[[$inst getBBox] yMin] > [$die yMin] + [$die dy] / 2 ? "north" : "south"}]
    dict lappend rows $row [list [[$inst getBBox] xMin] $inst]
  }
}
# The east channel ends at the notch wall, the die edge or the first other
# memory beside the row
proc east_limit {box limit} {
  global block
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$other xMin] >= [$box xMax] &&
        [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set limit [expr {min($limit, [$other xMin])}]
    }
  }
  return $limit
}

set wrong {}
set channel [expr {0.8 * $::env(CHANNEL_WIDTH) * $unit}]
foreach row {north south} {
  set flipped [expr {$row eq "north" ? {MX R180} : {R0 MY}}]
  set members [lmap entry [lsort -integer -index 0 [dict get $rows $row]] {lindex $entry 1}]
  if {[llength $members] != 5} {
    lappend wrong "$row row has [llength $members] memories"
    continue
  }
  foreach inst $members index {0 1 2 3 4} {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni $flipped} {
      lappend wrong "[$inst getName] $orient"
      continue
    }
    if {$orient in {R0 MX}} {
      set left [expr {$index == 0 ? [$die xMin] : [[[lindex $members [expr {$index - 1}]] getBBox] xMax]}]
      set gap [expr {[$box xMin] - $left}]
    } else {
      if {$index < 4} {
        set right [[[lindex $members [expr {$index + 1}]] getBBox] xMin]
      } else {
        set right [east_limit $box [expr {$row eq "north" ? $notch_x : [$die xMax]}]]
      }
      set gap [expr {$right - [$box xMax]}]
    }
    if {$gap < $channel} {
      lappend wrong "[$inst getName] $orient faces [format %.1f [um $gap]] um"
    }
  }
}
result memories [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 2]"

# ==============================================================================
# Macros on the site grid and their pins on the M4 tracks
# ==============================================================================
# Every macro lies in the core, starts on a site of the rows, and each of its
# signal pins is centred on an M4 track, as the macro script places them
set inset [expr {round($margin)}]
lassign [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] \
  [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]] core_x0 core_y0 core_x1 core_y1
set rows [$block getRows]
set site_width [expr {[llength $rows] ? [[[lindex $rows 0] getSite] getWidth] : 0}]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin ""
if {$m4_grid ne "NULL" && [$m4_grid getNumGridPatternsY] > 0} {
  lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
}
set off_grid {}
set placed_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr placed_macros
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend off_grid "[$inst getName] outside the core"
    continue
  }
  if {$site_width == 0 || ([$box xMin] - $core_x0) % $site_width != 0} {
    lappend off_grid "[$inst getName] off the site grid"
    continue
  }
  if {$m4_origin eq ""} {
    lappend off_grid "no M4 tracks"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_pitch != 0} {
      lappend off_grid "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
}
result macros [expr {$placed_macros > 0 && [llength $off_grid] == 0}] \
  "$placed_macros macros, [llength $off_grid] off the core, sites or tracks [lrange $off_grid 0 2]"

# ==============================================================================
# Supply of the memories with their own grid
# ==============================================================================
# Such a memory's grid joins the mesh only where straps of the mesh cross it,
# so vias of both rails onto the given layer must lie over each one
set grid_layers $::env(GRID_MEMORY_LAYERS)
set grid_memories {}
foreach inst [$block getInsts] {
  if {[dict exists $grid_layers [[$inst getMaster] getName]]} {
    lappend grid_memories $inst
  }
}
set unfed {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set vias {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lappend vias [list [[$via getTopLayer] getName] \
          [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  foreach inst $grid_memories {
    set layer [dict get $grid_layers [[$inst getMaster] getName]]
    set box [$inst getBBox]
    set count 0
    foreach via $vias {
      lassign $via top x y
      if {$top eq $layer && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
    if {$count == 0} {
      lappend unfed "[$inst getName] $rail"
    }
  }
}
result memory_supply [expr {[llength $grid_memories] > 0 && [llength $unfed] == 0}] \
  "[llength $grid_memories] memories, [llength $unfed] without a rail's vias [lrange $unfed 0 2]"

# ==============================================================================
# Scan chains
# ==============================================================================
# Each chain is followed from its scan_in port through SI pins, and through
# the lockup latch, to its scan_out port. Buffers and inverters that repair
# put on the way are passed through.
proc next_link {net} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
    set ahead {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet] $inst]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          return [list latch [[$inst findITerm Q] getNet]]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend ahead [[$inst findITerm Y] getNet]
        }
      }
    }
    set front [lsearch -all -inline -not -exact $ahead NULL]
  }
  return {end ""}
}

# Length, end port, and first and last flop of a chain
proc follow {net} {
  set flops 0
  set first ""
  set last ""
  while {$flops < 100000} {
    lassign [next_link $net] kind net inst
    switch $kind {
      flop  {
        incr flops
        if {$first eq ""} {
          set first $inst
        }
        set last $inst
      }
      latch {}
      port  {return [list $flops $net $first $last]}
      end   {return [list $flops "" $first $last]}
    }
  }
  return [list $flops "" $first $last]
}

if {$stage ne "floorplan"} {
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [follow [$port getNet]] flops end
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "scan_in\[$chain\] ends at '$end'"
    }
    lappend lengths $flops
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  result scan_chains [expr {[llength $broken] == 0 && $spread <= $::env(SCAN_BALANCE)}] \
    [format "lengths %s, spread %.1f%% %s" $lengths [expr {100 * $spread}] $broken]
}

# ==============================================================================
# Port registers
# ==============================================================================
# A data input's registers are those whose D pin it reaches through at most
# PORT_REGISTER_DEPTH logic cells, a reset port's those whose any input it
# reaches through repeaters alone, and an output's those that drive it
# through at most as many cells. Repeaters are not counted, and memories and
# clock gates end the search. Each register stands within
# PORT_REGISTER_REACH of the nearest pin among its ports.
proc port_registers {bterm limit reset} {
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set toward [expr {$output ? "OUTPUT" : "INPUT"}]
  set found {}
  set seen [dict create]
  set level [list [$bterm getNet]]
  for {set depth 0} {$depth <= $limit && [llength $level]} {incr depth} {
    set deeper {}
    while {[llength $level]} {
      set level [lassign $level net]
      if {[dict exists $seen $net]} continue
      dict set seen $net $depth
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne $toward} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[register $master]} {
          if {$output || $reset || [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        set passes [repeater $master]
        if {$reset && !$passes} continue
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {SIGNAL CLOCK} || [$other getNet] eq "NULL"} continue
          if {[$other getIoType] eq ($output ? "INPUT" : "OUTPUT")} {
            if {$passes} {
              lappend level [$other getNet]
            } else {
              lappend deeper [$other getNet]
            }
          }
        }
      }
    }
    set level $deeper
  }
  lsort -unique $found
}

if {$stage ne "floorplan"} {
  set depth_limit [setting PORT_REGISTER_DEPTH]
  set register_reach [setting PORT_REGISTER_REACH]
  set reset_ports [setting RESET_PORTS]
  set nearest [dict create]
  foreach bterm $ports {
    set name [$bterm getName]
    if {[string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
    set pin [centre $bterm]
    foreach inst [port_registers $bterm $depth_limit [expr {$name in $reset_ports}]] {
      set distance [span $pin [centre $inst]]
      set key [$inst getName]
      if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
        dict set nearest $key [list $distance $name]
      }
    }
  }
  set farthest 0.0
  set farthest_register ""
  set beyond {}
  foreach key [lsort -dictionary [dict keys $nearest]] {
    lassign [dict get $nearest $key] distance name
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_register "$key from $name"
    }
    if {$distance > $register_reach} {
      lappend beyond [format "%s %.2f um from %s" $key $distance $name]
    }
  }
  result port_registers [expr {[dict size $nearest] > 0 && [llength $beyond] == 0}] \
    [format "%d registers, largest %.2f um (%s), reach %s um" \
       [dict size $nearest] $farthest $farthest_register $register_reach]
  foreach fault $beyond {
    note port_registers $fault
  }
}

# ==============================================================================
# Scan chain ends
# ==============================================================================
# Each chain starts and ends on a clk scan flop, fixed within SCAN_END_REACH
# of its scan_in and scan_out pins. A clock is followed back through buffers
# and clock gates to its port.
proc clock_port {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[repeater [$driver getMaster]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

if {$stage ne "floorplan"} {
  set end_reach [setting SCAN_END_REACH]
  set wrong {}
  set summaries {}
  set farthest 0.0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend wrong "chain $chain has no scan_in or scan_out port"
      continue
    }
    lassign [follow [$scan_in getNet]] flops end head tail
    set summary "chain $chain"
    foreach flop [list $head $tail] bterm [list $scan_in $scan_out] role {head tail} {
      if {$flop eq ""} {
        lappend wrong "chain $chain has no $role flop"
        continue
      }
      set distance [span [centre $bterm] [centre $flop]]
      set farthest [expr {max($farthest, $distance)}]
      set clock [clock_port [$flop findITerm CLK]]
      set cell [[$flop getMaster] getName]
      set status [$flop getPlacementStatus]
      append summary [format ", %s %s %.2f um %s %s" $role [$flop getName] $distance $status \
                        [expr {$clock eq "" ? "off any clock port" : "on $clock"}]]
      set problems {}
      if {![string match SDFH* $cell]} {
        lappend problems "a $cell"
      }
      if {$clock ne "clk"} {
        lappend problems "not on clk"
      }
      if {![fixed $flop]} {
        lappend problems $status
      }
      if {$distance > $end_reach} {
        lappend problems [format "%.2f um from %s" $distance [$bterm getName]]
      }
      if {[llength $problems]} {
        lappend wrong "chain $chain $role [$flop getName] [join $problems {, }]"
      }
    }
    lappend summaries $summary
  }
  result scan_ends [expr {[llength $summaries] == $::env(SCAN_CHAINS) && [llength $wrong] == 0}] \
    [format "%d chains, largest %.2f um, reach %s um" [llength $summaries] $farthest $end_reach]
  foreach line [concat $summaries $wrong] {
    note scan_ends $line
  }
}

# ==============================================================================
# Routing layers
# ==============================================================================
# The settings, and the signal wires of the DEF's NETS section if it has any
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_wires 0
set in_nets 0
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(M\d+)} $line] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
        incr high_wires
      }
    }
  }
}
close $def
result routing_layers [expr {$lowest >= 1 && $highest == 7 && $high_wires == 0}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high_wires wires above"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"

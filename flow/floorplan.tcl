# ------------------------------------------------------------------------------
# floorplan.tcl  Outline, rows and notch blockages
# ------------------------------------------------------------------------------

source flow/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
source flow/timing.tcl

# ==============================================================================
# Block area
# ==============================================================================
# Flops are counted at the area of their scan twin, which replaces them before
# placement. Taps are counted as one per TAP_DISTANCE of row, which covers the
# checkerboard taps and the end caps of rows cut by the memories.
set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [string map {DFFHQN SDFH} [$master getName]]
  if {$twin ne [$master getName]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap getWidth] / $unit / $::env(TAP_DISTANCE)}]

# ==============================================================================
# Outline
# ==============================================================================
# The core, and the notch corner of the notched outline, are those of the
# outline's settings, so a netlist that maps larger or smaller keeps the die,
# the macros and the pins. The cell area only sets the starting utilization,
# which the floorplan check holds to its band.
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set notched [expr {$::env(OUTLINE_SHAPE) eq "notched"}]
if {$notched} {
  set notch_x $::env(NOTCH_X)
  set notch_y $::env(NOTCH_Y)
  set core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
} else {
  set core_area [expr {$width * $height}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area + $tap_share}]

puts [format "Cells          %10.1f um2" $cell_area]
puts [format "Macros         %10.1f um2" $macro_area]
puts [format "Core           %10.1f um2" $core_area]
puts [format "Utilization    %10.1f %%" [expr {100.0 * $utilization}]]
puts [format "Outline        %8.2f x %8.2f um" $width $height]

# The die leaves a margin around the core, so rails on the core edge and on
# the notch floor stay inside it.
set margin $::env(CORE_MARGIN)
if {$notched} {
  puts [format "Notch from     %8.2f , %8.2f um" $notch_x $notch_y]
  set core [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
  set outline {}
  foreach {x y} $core {
    lappend outline [expr {$x > 0 ? $x + 2 * $margin : 0}] \
                    [expr {$y > 0 ? $y + 2 * $margin : 0}]
  }
  initialize_floorplan -site $::env(PLACE_SITE) -die_area $outline \
    -core_area [lmap value $core {expr {$value + $margin}}]
} else {
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
}
source $::env(MAKE_TRACKS)

# ==============================================================================
# Notch
# ==============================================================================
# The polygon already keeps rows out of the notch. The blockages keep the
# placer, the power grid and the router out of it as well. The routing
# blockages stand two tracks off the die edge, so pins on the notch floor do
# not touch them.
if {$notched} {
  set top_x [expr {$width + 2 * $margin}]
  set top_y [expr {$height + 2 * $margin}]
  set notch [list [lindex $outline 6] [lindex $outline 5] $top_x $top_y]
  create_blockage -region $notch
  lassign [lmap value $notch {expr {round($value * $unit)}}] left bottom right top
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set pitch [$layer getPitch]
      odb::dbObstruction_create $block $layer \
        [expr {$left + 2 * $pitch}] [expr {$bottom + 2 * $pitch}] $right $top
    }
  }
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb

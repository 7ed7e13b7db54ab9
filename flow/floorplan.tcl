# ------------------------------------------------------------------------------
# floorplan.tcl  Notched outline, rows and notch blockages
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
# notched core  = (cells + taps + macros) / utilization
#               = width * height * (1 - notch_w * notch_h)
# height        = width * aspect
# The sides are rounded to 2.16 um, a common multiple of the row height and
# the M4 pitch, so pins and mirrored memories stay on track.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set notch_w $::env(NOTCH_WIDTH_SHARE)
set notch_h $::env(NOTCH_HEIGHT_SHARE)
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set outline_area [expr {$core_area / (1.0 - $notch_w * $notch_h)}]
set grain 2.16
set width [expr {$grain * round(sqrt($outline_area / $aspect) / $grain)}]
set height [expr {$grain * round($width * $aspect / $grain)}]
set notch_x [expr {$grain * round($width * (1.0 - $notch_w) / $grain)}]
set notch_y [expr {$grain * round($height * (1.0 - $notch_h) / $grain)}]

puts [format "Cells          %10.1f um2" $cell_area]
puts [format "Macros         %10.1f um2" $macro_area]
puts [format "Notched core   %10.1f um2" [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]]
puts [format "Outline        %8.2f x %8.2f um" $width $height]
puts [format "Notch from     %8.2f , %8.2f um" $notch_x $notch_y]

# The die leaves a margin around the core, so rails on the core edge and on
# the notch floor stay inside it.
set margin $::env(CORE_MARGIN)
set core [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set outline {}
foreach {x y} $core {
  lappend outline [expr {$x > 0 ? $x + 2 * $margin : 0}] \
                  [expr {$y > 0 ? $y + 2 * $margin : 0}]
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $outline \
  -core_area [lmap value $core {expr {$value + $margin}}]
source $::env(MAKE_TRACKS)

# ==============================================================================
# Notch
# ==============================================================================
# The polygon already keeps rows out of the notch. The blockages keep the
# placer, the power grid and the router out of it as well. The routing
# blockages stand two tracks off the die edge, so pins on the notch floor do
# not touch them.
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

write_db $::env(RESULTS_DIR)/1_floorplan.odb

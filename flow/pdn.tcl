# ------------------------------------------------------------------------------
# pdn.tcl  Taps, rails, straps and the M8/M9 mesh
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_macros.odb
source flow/timing.tcl

set block [ord::get_db_block]

# ==============================================================================
# Rows and taps
# ==============================================================================
# Rows are cut back to the edges of the channel blockages, so the channels
# hold no cells, taps or rails. Row pieces under 14 um are dropped, because
# tapcell leaves them without a tap.
set shortest_row [expr {14 * [$block getDefUnits]}]
cut_rows -endcap_master $::env(TAP_CELL_NAME) -row_min_width 14 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set pieces [list [$row_box xMin] [$box xMin] [$box xMax] [$row_box xMax]]
    set name [$row getName]
    set y [$row_box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {left right} $pieces suffix {a b} {
      set sites [expr {($right - $left) / $step}]
      if {$suffix eq "b"} {
        set left [expr {$right - $sites * $step}]
      }
      if {$sites * $step >= $shortest_row} {
        odb::dbRow_create $block ${name}_$suffix $site $left $y $orient HORIZONTAL $sites $step
      }
    }
  }
}

tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) -row_min_width 14 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ==============================================================================
# Supply nets
# ==============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================
# M6 and M7 carry no straps: the clock trunk and the channel escapes run there,
# and the M5 straps reach the mesh through via stacks only. A stack holds six
# rows of cuts, so that its M6 piece stays under the layer's 640 nm limit
# across the direction of M6, and the V6 and V7 arrays line up, so that the
# M7 piece encloses the V7 cuts at both ends.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
    -pitch $::env(PDN_MESH_PITCH) -offset $::env(PDN_MESH_OFFSET)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Kernel memory grid
# ==============================================================================
# A kernel memory draws 1.5 mW from 88 um2, six times the density of the
# logic, and the column of eight stands between the core grid's M8 straps.
# Each memory gets a VDD and a VSS strap on M8 of its own, crossing the M9
# straps above the column, and dense M5 straps from its M4 stripes up to them.
define_pdn_grid -name kernel -macro -cells fakeram7_64x28 -halo {1.08 0.0}
add_pdn_stripe -grid kernel -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_KERNEL_M5_PITCH) -offset 0.6
add_pdn_stripe -grid kernel -layer M8 -width 1.2 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid kernel -layers {M4 M5}
add_pdn_connect -grid kernel -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid kernel -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Map store grid
# ==============================================================================
# A map memory is 8.4 um wide, so the core straps cross it once or twice a
# rail. Its own M5 straps are as dense as the kernel memories' and join the
# core grid's M8 straps above it.
define_pdn_grid -name map -macro -cells fakeram7_256x32 -halo {1.08 1.08}
add_pdn_stripe -grid map -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_KERNEL_M5_PITCH) -offset 0.6
add_pdn_connect -grid map -layers {M4 M5}
add_pdn_connect -grid map -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)

# ==============================================================================
# Line store grid
# ==============================================================================
# The M5 straps cross the memories' M4 supply stripes and join them.
define_pdn_grid -name memories -macro -default -halo {1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

# Temporary M5 obstructions over the blockages keep the straps out of the
# channels. They stop a row short of the middle band, so the first rail there
# still gets its vias, and they are removed again so that the router keeps
# those tracks.
set m5 [[ord::get_db_tech] findLayer M5]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fences {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  if {$bottom > [$core yMin]} {
    set bottom [expr {$bottom + $row_height}]
  }
  if {$top < [$core yMax]} {
    set top [expr {$top - $row_height}]
  }
  lappend fences [odb::dbObstruction_create $block $m5 [$box xMin] $bottom [$box xMax] $top]
}
pdngen
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

write_db $::env(RESULTS_DIR)/4_pdn.odb

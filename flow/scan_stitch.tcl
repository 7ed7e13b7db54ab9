# ------------------------------------------------------------------------------
# scan_stitch.tcl  First placement and scan chains stitched by location
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(RESULTS_DIR)/5_pins.odb
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]

global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

source flow/scan_chains.tcl
source flow/boundary.tcl
stitch_chains

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set out [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set out $iterm
      }
    }
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

global_connect

write_db $::env(RESULTS_DIR)/6_stitch.odb

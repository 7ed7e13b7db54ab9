# ------------------------------------------------------------------------------
# liberty_signoff.tcl  Port timing of a sign-off run at one corner
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set run $::env(GAP_RUN)
set corner $::env(GAP_CORNER)
set timing $run/timing/$::env(GAP_MODE)/$corner

# ==============================================================================
# Libraries of the sign-off session
# ==============================================================================
# The run's own timing script lists the Liberty files that it read, some of
# them rewritten into the run's folder. Runs are moved after they finish, so
# the folder that the script names is mapped onto GAP_RUN.
set script [open $timing/sta.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::here "([^"]+)"$} $text -> here]
    || ![regexp -line {^set ::so::libs (\[list [^\]]*\])$} $text -> listed]} {
  error "cannot read the Liberty files from $timing/sta.tcl"
}
set suffix /timing/$::env(GAP_MODE)/$corner
if {![string match *$suffix $here]} {
  error "the timing session of $timing was made in $here"
}
set origin [string range $here 0 end-[string length $suffix]]
set libraries [lmap library [string range $listed 6 end-1] {
  string map [list $origin/ [file normalize $run]/] $library
}]
foreach library $libraries {
  if {![file exists $library]} {
    error "Liberty file $library of the sign-off is missing"
  }
  read_liberty $library
}

read_db $run/layout/final.odb

# ==============================================================================
# Effective constraints, clock ports undriven
# ==============================================================================
# The effective SDC is written in ns and fF. Checks are enabled as the
# sign-off enables them.
source scripts/checks/liberty_figures.tcl

set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The parasitics come after the loads, as in the sign-off session
read_spef $run/parasitics/$corner.spef

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Path reports are read back in ps
set_cmd_units -time ps

# ==============================================================================
# Figures
# ==============================================================================
write_port_figures $::env(GAP_FIGURES)

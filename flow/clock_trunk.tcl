# ------------------------------------------------------------------------------
# clock_trunk.tcl  Clock nets above the leaves
# ------------------------------------------------------------------------------

# Nets of the clock network from the given ports through clock buffers and
# clock gates that drive no register or memory clock pin
proc clock_trunk_nets {block ports} {
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set trunk_nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        lappend pending [$output getNet]
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk_nets [$net getName]
    }
  }
  return $trunk_nets
}

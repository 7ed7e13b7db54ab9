# ------------------------------------------------------------------------------
# eco_diagnose.tcl  Slow pins of an ECO layout by cause
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(DIAGNOSE_DB)
source flow/eco_classes.tcl

# Pins over the limit, as a slew report lists them, in ns or in ps
set pins {}
set channel [open $::env(DIAGNOSE_SLEW_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    if {![dict exists $pins $pin]} {
      dict set pins $pin [expr {$limit < 1.0 ? 1000.0 * $slew : $slew}]
    }
  }
}
close $channel
if {[dict size $pins] == 0} {
  error "no pin over the limit in $::env(DIAGNOSE_SLEW_REPORT)"
}

set channel [open $::env(DIAGNOSE_TABLE) w]
set counts [eco_class_table $channel $pins]
close $channel
puts "Pins over      [dict size $pins]"
dict for {class count} $counts {
  puts [format "Class          %-10s %3d" $class $count]
}

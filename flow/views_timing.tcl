# ------------------------------------------------------------------------------
# views_timing.tcl  Liberty model of the routed block at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output.
set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)

source flow/corner_libs.tcl

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ==============================================================================
# Constraints as sign-off reads them
# ==============================================================================
# The data ports' driving cell is left out of this session, because it hides
# set_input_transition on its port and cannot be taken off again. The model
# writer gives the same output without it.
proc set_driving_cell {args} {}

# The role picks this corner's grade. The port budgets count from the tree's
# mean arrival, so the tree counts as built.
set ::SIGNOFF_ROLE $::env(VIEWS_ROLE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==============================================================================
# Model
# ==============================================================================
write_timing_model -library_name aaf_$corner -cell_name aaf $::env(VIEWS_MODEL).part

# ==============================================================================
# Clock-to-output tables with the grade
# ==============================================================================
# write_timing_model leaves the derates out of the clock-to-output arcs
# (about 10% short at SS), though its setup and hold arcs carry them. Each
# output table is therefore timed again here at its own index points, with
# the clock's slew at the port and the load on the output set to each. The
# port environment's load (VIEWS_LOAD) is added as a load point of every
# output table, so that the top reads its own figure there.
set model [open $::env(VIEWS_MODEL).part]
set lines [split [read $model] \n]
close $model

proc index_values {line} {
  regexp {index_\d\("([^"]*)"\)} $line -> values
  split $values ,
}

set port_load $::env(VIEWS_LOAD)

set templates {}
lassign {"" 0 "" "" max} pin output type clock side
set tables {}
set checks {}
set shapes {}
set clock_slews {}
set passes {}
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
    set name $template
  } elseif {[regexp {^\s*index_1\(} $line]} {
    dict set templates $name 1 [index_values $line]
  } elseif {[regexp {^\s*index_2\(} $line]} {
    dict set templates $name 2 [index_values $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set output 0
  } elseif {[regexp {direction : output;} $line]} {
    set output 1
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    lassign {"" "" max} type clock side
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {sdf_cond :} $line]} {
    # The model keeps the early delays in the groups with an sdf_cond
    set side min
  } elseif {$output && $type eq "rising_edge" && [regexp {cell_(rise|fall)\((\w+)\)} $line -> edge template]} {
    set slews [dict get $templates $template 1]
    dict lappend clock_slews $clock {*}$slews
    set loads [lsort -real -unique [concat [dict get $templates $template 2] $port_load]]
    if {![dict exists $passes $pin $loads]} {
      dict set passes $pin $loads [dict size [expr {[dict exists $passes $pin] ? [dict get $passes $pin] : {}}]]
    }
    lappend tables [list $at $pin $clock $edge $side $loads $slews [dict get $passes $pin $loads]]
    dict set shapes $at [list $slews $loads 1]
  } elseif {!$output && $type in {setup_rising hold_rising}
            && [regexp {(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    lappend checks [list $at $pin $clock $edge [dict get {setup_rising setup hold_rising hold} $type] $template]
  }
}

# Steps run over every clock slew of a clock's tables, each table keeping its own
dict for {clock slews} $clock_slews {
  dict set clock_slews $clock [lsort -real -unique $slews]
}
set figures {}
set steps [tcl::mathfunc::max {*}[lmap {clock slews} $clock_slews {llength $slews}]]
# A pin whose tables have different load points is timed once for each
set loads [tcl::mathfunc::max {*}[lmap table $tables {llength [lindex $table 5]}]]
set rounds [expr {1 + [tcl::mathfunc::max 0 {*}[lmap table $tables {lindex $table 7}]]}]
for {set round 0} {$round < $rounds} {incr round} {
  for {set step 0} {$step < $steps} {incr step} {
    set slew_now {}
    dict for {clock slews} $clock_slews {
      dict set slew_now $clock [lindex $slews [expr {min($step, [llength $slews] - 1)}]]
      set_input_transition [dict get $slew_now $clock] [get_ports $clock]
    }
    for {set column 0} {$column < $loads} {incr column} {
      foreach table $tables {
        lassign $table at pin clock edge side indices slews pass
        if {$pass == $round} {
          set_load [lindex $indices [expr {min($column, [llength $indices] - 1)}]] [get_ports $pin]
        }
      }
      foreach table $tables {
        lassign $table at pin clock edge side indices slews pass
        if {$pass != $round} continue
        if {[lsearch -real $slews [dict get $slew_now $clock]] < 0 || $column >= [llength $indices]} continue
        if {$step > 0 && [dict get $slew_now $clock] == [lindex [dict get $clock_slews $clock] $step-1]} continue
        set worst ""
        foreach end [sta::find_timing_paths -${edge}_to [get_ports $pin] -path_delay $side \
                       -group_path_count 20 -endpoint_path_count 1] {
          set launch [$end source_clk]
          if {$launch eq "NULL" || [get_full_name [lindex [$launch sources] 0]] ne $clock} continue
          set delay [expr {1e12 * ([$end data_arrival_time] - [lindex [$launch waveform] 0])}]
          if {$worst eq "" || ($side eq "max") == ($delay > $worst)} {
            set worst $delay
          }
        }
        if {$worst eq ""} {
          error "no path from $clock to $pin"
        }
        dict lappend figures $at $worst
      }
    }
  }
}

# ==============================================================================
# Port figures of the sign-off's timer
# ==============================================================================
# views_ports.tcl times every port as sign-off does, on the routed DEF with
# the sign-off driver, the environment's loads and the clock ports undriven.
# The router's timer differs from it by up to 15 ps on the same parasitics,
# in multi-input cells on the port paths. Every table is therefore moved by
# the difference at the port's own point (the driver's slew or the
# environment's load, at zero clock slew), and keeps the router's shape
# around it.
set driven {}
set signoff {}
set ports [open $::env(VIEWS_PORTS)]
foreach line [split [read $ports] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] kind port clock edge figure slew
  if {$kind in {setup hold}} {
    dict set driven [list $port $clock $kind $edge] [list $slew $figure]
  } elseif {$kind in {output_max output_min}} {
    dict set signoff [list $port $clock [string range $kind 7 end] $edge] $figure
  }
}
close $ports

proc offset_range {name offsets count} {
  if {[llength $offsets]} {
    puts [format "%s offsets %.2f to %.2f ps over %d of %d tables" $name \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets] $count]
  }
}

# Values are rounded to 0.01 ps away from the optimistic side: setup, hold
# and late output delays up, early output delays down. The port figures are
# stated to 0.001 ps, and the sign-off's own figures can round the other
# way, so each value is first moved by that much to the safe side.
proc rounded {value side} {
  if {$side eq "min"} {
    return [format %.2f [expr {floor(($value - 0.001) * 100.0) / 100.0}]]
  }
  format %.2f [expr {ceil(($value + 0.001) * 100.0) / 100.0}]
}

set offsets {}
foreach table $tables {
  lassign $table at pin clock edge side indices slews
  set key [list $pin $clock $side $edge]
  if {![dict exists $signoff $key]} {
    error "no sign-off figure of $side $edge at $pin from $clock"
  }
  set row [lsearch -real $slews 0]
  if {$row < 0} {
    error "no zero clock slew in the table of $pin against $clock"
  }
  set values [dict get $figures $at]
  set own [lindex $values [expr {$row * [llength $indices] + [lsearch -real $indices $port_load]}]]
  set offset [expr {[dict get $signoff $key] - $own}]
  lappend offsets $offset
  dict set figures $at [lmap value $values {rounded [expr {$value + $offset}] $side}]
}
offset_range "clock-to-output" $offsets [llength $tables]

# ==============================================================================
# Setup and hold tables on the sign-off driver
# ==============================================================================
# Each setup and hold table is timed again with a ramp at the pin at each of
# its points, the port's slew under the sign-off driver added as a data slew
# point. A ramp reaches the far end of a long port net up to 2 ps sooner
# than a driver of the same slew, and the writer's own tables missed the
# driven ports by up to 1.1 ps at SS. Every value therefore moves by the
# difference that the driver and the sign-off's timer make at the driver's
# slew. Ports bounded by a path delay alone keep the writer's tables.

proc port_check {port clock edge side} {
  set worst ""
  foreach end [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                 -group_path_count 20 -endpoint_path_count 1] {
    if {![$end is_check] || [$end is_path_delay] || [get_name [$end target_clk]] ne $clock} continue
    set data [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
    if {$side eq "max"} {
      set figure [expr {1e12 * ($data - [$end target_clk_delay] + [$end margin])}]
    } else {
      set figure [expr {1e12 * ([$end target_clk_delay] - $data + [$end margin])}]
    }
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  if {$worst eq ""} {
    error "no check from $port to $clock"
  }
  return $worst
}

set retimed {}
set check_slews {}
foreach check $checks {
  lassign $check at port clock edge kind template
  if {![dict exists $driven [list $port $clock $kind $edge]]} continue
  lassign [dict get $driven [list $port $clock $kind $edge]] slew figure
  set slews [dict get $templates $template 1]
  set points [lsort -real -unique [concat [dict get $templates $template 2] $slew]]
  dict lappend check_slews $clock {*}$slews
  lappend retimed [list $at $port $clock $edge [dict get {setup max hold min} $kind] $slews $points $slew $figure]
  dict set shapes $at [list $slews $points 1]
}
dict for {clock slews} $check_slews {
  dict set check_slews $clock [lsort -real -unique $slews]
}

set ramps {}
set steps [tcl::mathfunc::max 0 {*}[lmap {clock slews} $check_slews {llength $slews}]]
set columns [tcl::mathfunc::max 0 {*}[lmap table $retimed {llength [lindex $table 6]}]]
for {set step 0} {$step < $steps} {incr step} {
  set slew_now {}
  dict for {clock slews} $check_slews {
    dict set slew_now $clock [lindex $slews [expr {min($step, [llength $slews] - 1)}]]
    set_input_transition [dict get $slew_now $clock] [get_ports $clock]
  }
  for {set column 0} {$column < $columns} {incr column} {
    foreach table $retimed {
      lassign $table at port clock edge side slews points
      set_input_transition -$edge -$side [lindex $points [expr {min($column, [llength $points] - 1)}]] \
        [get_ports $port]
    }
    foreach table $retimed {
      lassign $table at port clock edge side slews points
      set now [dict get $slew_now $clock]
      if {[lsearch -real $slews $now] < 0 || $column >= [llength $points]} continue
      if {$step > 0 && $now == [lindex [dict get $check_slews $clock] $step-1]} continue
      dict lappend ramps $at [port_check $port $clock $edge $side]
    }
  }
}

# The driver's figure is taken with the clock port undriven, at the row of
# zero clock slew
set offsets {}
foreach table $retimed {
  lassign $table at port clock edge side slews points slew figure
  set row [lsearch -real $slews 0]
  if {$row < 0} {
    error "no zero clock slew in the table of $port against $clock"
  }
  set ramp [lindex [dict get $ramps $at] [expr {$row * [llength $points] + [lsearch -real $points $slew]}]]
  set offset [expr {$figure - $ramp}]
  lappend offsets $offset
  dict set figures $at [lmap value [dict get $ramps $at] {rounded [expr {$value + $offset}] max}]
}
offset_range "setup and hold" $offsets [llength $checks]

# Values go in by rows of clock slew, as the tables hold them. Every
# retimed table states its own index.
set patched {}
set skip 0
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  if {$skip} {
    if {[string match {*");*} $line]} {
      set skip 0
    }
    continue
  }
  lappend patched $line
  if {[dict exists $figures $at]} {
    set values [dict get $figures $at]
    lassign [dict get $shapes $at] slews points stated
    if {$stated} {
      lappend patched " index_1(\"[join $slews ,]\");" " index_2(\"[join $points ,]\");"
    }
    set width [llength $points]
    set rows {}
    for {set row 0} {$row < [llength $slews]} {incr row} {
      lappend rows "\"[join [lrange $values [expr {$row * $width}] [expr {($row + 1) * $width - 1}]] ,]\""
    }
    lappend patched " values([join $rows ",\\\n "]);"
    set skip 1
  }
}

# ==============================================================================
# Area of the outline
# ==============================================================================
# The writer gives the sum of the instances' areas. The top reads the area
# as the block's footprint, so the model carries that of the notched
# outline instead.
set block [ord::get_db_block]
set outline [[$block getDieAreaPolygon] getPoints]
set twice 0
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set twice [expr {$twice + wide($x0) * $y1 - wide($x1) * $y0}]
}
set area [format %.3f [expr {abs($twice) / 2.0 / double([$block getDefUnits]) ** 2}]]
set areas [lsearch -all -regexp $patched {^\s*area : [0-9.eE+-]+;\s*$}]
if {[llength $areas] != 1} {
  error "the model has [llength $areas] area lines, not one"
}
lset patched [lindex $areas 0] [regsub {: [^;]+;} [lindex $patched [lindex $areas 0]] ": $area;"]
puts "outline area $area um2, [llength $outline] points"

# The writer's own comment lines give way to one header line that names the
# generator, so that the committed copy names no tool.
set model [open $::env(VIEWS_MODEL) w]
puts $model "/* Generated by flow/views_timing.tcl (make views) from [file tail $::env(VIEWS_DB)], corner $corner, [file tail $::env(VIEWS_SDC)], [file tail $::env(VIEWS_SPEF)] */"
foreach line [lrange [split [join $patched \n] \n] 0 end-1] {
  if {![regexp {^\s*/\*.*\*/\s*$} $line]} {
    puts $model $line
  }
}
close $model
file delete $::env(VIEWS_MODEL).part

# ------------------------------------------------------------------------------
# views_timing.tcl  Liberty model of the routed block at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output.
set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)

foreach vt $::env(ASAP7_USE_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/$pattern]] 0]
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ==============================================================================
# Constraints as sign-off reads them
# ==============================================================================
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
# the clock's slew at the port and the load on the output set to each.
set model [open $::env(VIEWS_MODEL).part]
set lines [split [read $model] \n]
close $model

proc index_values {line} {
  regexp {index_\d\("([^"]*)"\)} $line -> values
  split $values ,
}

set templates {}
lassign {"" 0 "" "" max} pin output type clock side
set tables {}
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
    set loads [dict get $templates $template 2]
    if {![dict exists $passes $pin $loads]} {
      dict set passes $pin $loads [dict size [expr {[dict exists $passes $pin] ? [dict get $passes $pin] : {}}]]
    }
    lappend tables [list $at $pin $clock $edge $side $loads $slews [dict get $passes $pin $loads]]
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
        dict lappend figures $at [format %.2f $worst]
      }
    }
  }
}

# Values go in by rows of clock slew, as the tables hold them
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
    set table [lsearch -inline -index 0 $tables $at]
    set width [llength [lindex $table 5]]
    set rows {}
    for {set row 0} {$row < [llength [lindex $table 6]]} {incr row} {
      lappend rows "\"[join [lrange $values [expr {$row * $width}] [expr {($row + 1) * $width - 1}]] ,]\""
    }
    lappend patched " values([join $rows ",\\\n "]);"
    set skip 1
  }
}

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

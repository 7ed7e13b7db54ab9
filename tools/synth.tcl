# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of the aaf block at the slow corner
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR SOURCES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT goes first: it gives the time unit (ps) and the flops. SLVT and RVT add
# logic cells only. The macros' Liberty is in ns and must come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "LVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
}
foreach macro {fakeram7_256x256 fakeram7_64x28 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# Cells the layout cannot use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Only scan-ready flops. DFFHQx4 and the falling-edge flops have no scan
# twin, and the scan flops themselves are swapped in after the floorplan.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The RTL default sets the tap count. LUMA_TAPS in the environment overrides
# it for sizing runs only.
set parameters {}
if {[info exists env(LUMA_TAPS)]} {
    set parameters [list -parameter LUMA_TAPS=$env(LUMA_TAPS)]
}
read_rtl -top aaf {*}$parameters -ignore_assertions $sources

# Modules named in SYNTH_KEEP_MODULES stay as modules with their RTL ports,
# so that a change made later by spare cells can find their nets.
if {[info exists env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy -ports {*}$env(SYNTH_KEEP_MODULES)
}

set_reset_inputs {rst_n map_rst_n}

# Registers keep their RTL names and polarity so that the sign-off register
# match and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set SIGNOFF_MODE   func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE   slow
set port_environment netlist
read_sdc -read_dir /opt/signoff constraints/aaf_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Build for 5% more delay between registers than the sign-off grade, to
# leave room for what placement and real wires lose against the estimate.
set_layout_estimate -figures {derate 0.05}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/aaf.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                 > $out_dir/aaf.results.txt
report_estimate -path_count 4  > $out_dir/aaf.estimate.txt
report_checks -path_count 20   > $out_dir/aaf.paths.txt
report_check_types -violators  > $out_dir/aaf.electrical.txt
report_cell_usage              > $out_dir/aaf.usage.txt
report_self_check              > $out_dir/aaf.self_check.txt

# Constraints as read
foreach name {aaf_func.sdc aaf_grade.tcl aaf_ports.tcl} {
    set channel [open constraints/$name]
    set text [netlist_names [read $channel]]
    close $channel
    set channel [open $out_dir/$name w]
    puts -nonewline $channel $text
    close $channel
}

# Cell counts by kind and threshold voltage
array set count {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set kind flop
    } elseif {[regexp {^ICG} $master]} {
        set kind clock_gate
    } elseif {[regexp {^TIE} $master]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    incr count($kind)
    if {$kind ne "macro" && [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        incr count(vt_$vt)
    }
}
foreach key {macro flop clock_gate tie buffer inverter logic vt_L vt_SL vt_R} {
    if {![info exists count($key)]} {
        set count($key) 0
    }
}
set standard [expr {$count(vt_L) + $count(vt_SL) + $count(vt_R)}]
set channel [open $out_dir/aaf.cells.txt w]
puts $channel [format "%-28s %8d" "standard cells"             $standard]
puts $channel [format "%-28s %8d" "logic cells (no buf, tie)"  [expr {$standard - $count(buffer) - $count(tie)}]]
puts $channel [format "%-28s %8d" "  combinational"            $count(logic)]
puts $channel [format "%-28s %8d" "  inverters"                $count(inverter)]
puts $channel [format "%-28s %8d" "  flops and latches"        $count(flop)]
puts $channel [format "%-28s %8d" "  clock gates"              $count(clock_gate)]
puts $channel [format "%-28s %8d" "buffers"                    $count(buffer)]
puts $channel [format "%-28s %8d" "tie cells"                  $count(tie)]
puts $channel [format "%-28s %8d" "macros"                     $count(macro)]
puts $channel [format "%-28s %8d" "LVT"                        $count(vt_L)]
puts $channel [format "%-28s %8d" "SLVT"                       $count(vt_SL)]
puts $channel [format "%-28s %8d" "RVT"                        $count(vt_R)]
puts $channel [format "%-28s %7.1f%%" "SLVT share"             [expr {$standard ? 100.0 * $count(vt_SL) / $standard : 0}]]
close $channel

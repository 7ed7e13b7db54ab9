# ----------------------------------------------------------------------------
# eco_map.tcl  ECO patch mapped onto the spare cells
# ----------------------------------------------------------------------------
#
# gatesyn tools/eco_map.tcl PATCH.v OUT.v CELLS..

set patch [lindex $argv 0]
set out [lindex $argv 1]
set cells [lrange $argv 2 end]

set_thread_count 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The spares are LVT cells, so the LVT libraries alone are read, and every
# cell but the spares' is barred
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set_dont_use *
unset_dont_use $cells

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

read_rtl -top aaf_eco_patch $patch

# A port fed straight from another is written as an assign, since a buffer
# there would take a spare for nothing
set_port_buffer -none
set_layout_estimate -no_port_buffers

# A virtual clock of 100 ps maps the patch for delay. Mapped for area
# alone, it came out twice as deep, and its wires between the clusters
# cost more than the path had in hand.
link_design aaf_eco_patch
create_clock -name patch -period 100
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]

synthesize
write_netlist $out

report_cell_usage

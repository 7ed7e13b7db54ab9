# ----------------------------------------------------------------------------
# aaf_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports with one waveform during shift, so
# clk and map_clk are timed as synchronous and the chains may cross between
# them (through a lockup latch) without an exception.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name map_clk -period 10000 -waveform {0 5000} [get_ports map_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks map_clk]
set_clock_uncertainty -hold  8  [get_clocks map_clk]

# The shift value is held on the scan flops' own enables, not on the port.
# The port also drives every clock gate's test enable, and a gate whose test
# enable is held constant passes no clock edge in the timer, which would
# leave the gated registers and the memories untimed in this mode.
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# ----------------------------------------------------------------------------
# Port environment and grade
# ----------------------------------------------------------------------------

source [file join $constraints_dir aaf_ports.tcl]

source [file join $constraints_dir aaf_grade.tcl]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set map_reference  [at_mean_arrival map_clk]

# ----------------------------------------------------------------------------
# clk: scan chains and pixel streams
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {scan_en scan_in* s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {scan_out* s_axis_tready m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$core_reference -max 5000 $core_inputs
set_input_delay  {*}$core_reference -min 0    $core_inputs
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0    $core_outputs

# ----------------------------------------------------------------------------
# map_clk: map stream
# ----------------------------------------------------------------------------

set map_inputs [get_ports {map_tdata* map_tid* map_tuser map_tlast map_tvalid}]
set_input_delay  {*}$map_reference -max 5000 $map_inputs
set_input_delay  {*}$map_reference -min 0    $map_inputs
set_output_delay {*}$map_reference -max 5000 [get_ports map_tready]
set_output_delay {*}$map_reference -min 0    [get_ports map_tready]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and map_rst_n assert the reset synchronizers asynchronously and are
# released through them, so only their spread across the die is bounded,
# to one functional clk period. Removal is settled by the synchronizers.
set functional_clk_period 833
set_max_delay $functional_clk_period -ignore_clock_latency -from [get_ports {rst_n map_rst_n}]
set_false_path -hold -from [get_ports {rst_n map_rst_n}]

# ----------------------------------------------------------------------------
# aaf_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every bound below that follows the core clock is derived from clk_period
set clk_period 833
set map_period 1364

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name map_clk -period $map_period [get_ports map_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks map_clk]
set_clock_uncertainty -hold  8  [get_clocks map_clk]

# Scan shift is off in functional mode. The same port is the test enable
# of every clock gate, so holding it at 0 also times the gates' enables.
set_case_analysis 0 [get_ports scan_en]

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
# clk: pixel input stream
# ----------------------------------------------------------------------------

set pixel_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_reference -max 410 $pixel_inputs
set_input_delay  {*}$core_reference -min 0   $pixel_inputs
set_output_delay {*}$core_reference -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# clk: pixel output stream
# ----------------------------------------------------------------------------

set pixel_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_reference -max 360 $pixel_outputs
set_output_delay {*}$core_reference -min 0   $pixel_outputs
set_input_delay  {*}$core_reference -max 410 [get_ports m_axis_tready]
set_input_delay  {*}$core_reference -min 0   [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# clk: scan chains
# ----------------------------------------------------------------------------

set scan_port_delay [expr {$clk_period / 2.0}]
set_input_delay  {*}$core_reference -max $scan_port_delay [get_ports scan_in*]
set_input_delay  {*}$core_reference -min 0   [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# map_clk: map stream
# ----------------------------------------------------------------------------

set map_inputs [get_ports {map_tdata* map_tid* map_tuser map_tlast map_tvalid}]
set_input_delay  {*}$map_reference -max 680 $map_inputs
set_input_delay  {*}$map_reference -min 0   $map_inputs
set_output_delay {*}$map_reference -max 610 [get_ports map_tready]
set_output_delay {*}$map_reference -min 0   [get_ports map_tready]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and map_rst_n assert the reset synchronizers asynchronously and are
# released through them, so only their spread across the die is bounded,
# to one clk period. Removal is settled by the synchronizers, not by hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n map_rst_n}]
set_false_path -hold -from [get_ports {rst_n map_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and map_clk
# ----------------------------------------------------------------------------

# clk and map_clk are asynchronous. Every path between them ends in an
# aaf_sync chain or is a Gray pointer or FIFO word qualified by one, so the
# data path is bounded to one clk period to keep pointer bits in step, and
# hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks map_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks map_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks map_clk]
set_false_path -hold -from [get_clocks map_clk] -to [get_clocks clk]

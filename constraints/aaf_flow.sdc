# ----------------------------------------------------------------------------
# aaf_flow.sdc  Layout constraints with scan enable left free
# ----------------------------------------------------------------------------

# The layout repairs one mode. The functional constraints hold scan_en at 0,
# which turns off the scan input arcs of every scan flop, so the shift paths
# along the chains would get no hold repair. This variant frees scan_en, so
# those paths are timed and repaired with the functional ones. Sign-off still
# times func and shift apart, with the scan enables held in each.
source [file join [file dirname [info script]] aaf_func.sdc]

unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk: scan enable
# ----------------------------------------------------------------------------

# scan_en only changes between modes, while the clocks wait, so its own
# paths are not timed. The port still needs a delay for check_setup.
set_input_delay {*}$core_reference -max 300 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0   [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between clk and map_clk
# ----------------------------------------------------------------------------

# In shift both clock ports carry one tester clock, so the crossings (the
# map FIFO into the map store and its memories among them) have a real hold
# check there. Their functional hold cut is taken back here, so that the
# layout pads them once for both modes. In func they stay bounded by their
# set_max_delay, which the padding hardly touches.
unset_path_exceptions -hold -from [get_clocks clk]     -to [get_clocks map_clk]
unset_path_exceptions -hold -from [get_clocks map_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Input hold margin
# ----------------------------------------------------------------------------

# The port budgets count from the register whose clock arrives nearest the
# mean over the corners that a session has loaded. Layout loads SS and FF
# together and sign-off one corner at a time, so they count from different
# registers, a few ps apart at FF, and the input registers missed hold by
# 1.4 ps at sign-off. Layout takes the inputs 10 ps earlier, so that hold
# repair leaves that much in hand there.
set_input_delay {*}$core_reference -min -10 [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready scan_in*}]
set_input_delay {*}$map_reference  -min -10 [get_ports {map_tdata* map_tid* map_tuser map_tlast map_tvalid}]

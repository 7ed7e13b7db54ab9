# ----------------------------------------------------------------------------
# aaf_ports.tcl  Port environment of both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Wire to the neighbouring port cell
# ----------------------------------------------------------------------------

# Every data port faces a neighbour's BUFx4 across at most 100 um of M4,
# 18.9 fF and 2.03 kOhm by the platform's layer RC. Its capacitance loads the
# driver at the pin. The port budgets count at the pin, so the wire's own
# delay lies in the neighbour's share of them (doc/spec.rst, port boundary).
set port_wire_cap 18.9
set port_cell_cap 0.6

# Synthesis builds the logic behind the boundary buffers that layout puts
# at every port, so it keeps the bare BUFx4 and 5 fF that the netlist was
# built for.
if {[info exists port_environment] && $port_environment eq "netlist"} {
  set port_wire_cap 5
  set port_cell_cap 0
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
set clock_inputs [get_ports {clk map_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load $port_wire_cap $data_inputs
set_load [expr {$port_wire_cap + $port_cell_cap}] [all_outputs]

# The clock pins are driven by the top's own tree, not across a channel
set_load 5 $clock_inputs

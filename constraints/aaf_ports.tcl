# ----------------------------------------------------------------------------
# aaf_ports.tcl  Port environment of both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Wire to the neighbouring port cell
# ----------------------------------------------------------------------------

# Every data port faces a neighbour's BUFx4 across at most 100 um of M4,
# 18.9 fF and 2.03 kOhm by the platform's layer RC. The wire's capacitance
# loads the driver at the pin, and its resistance adds its Elmore delay,
# about 22 ps into the far pin, to the late port budgets.
set port_wire_cap   18.9
set port_cell_cap   0.53
set port_wire_delay 22

# Synthesis builds the logic behind the boundary buffers that layout puts
# at every port, so it keeps the bare BUFx4 and 5 fF that the netlist was
# built for.
if {[info exists port_environment] && $port_environment eq "netlist"} {
  set port_wire_cap   5
  set port_cell_cap   0
  set port_wire_delay 0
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

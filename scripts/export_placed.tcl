# ----------------------------------------------------------------------------
# export_placed.tcl  Netlist of the placed database
# ----------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PLACED_DB)

write_verilog $::env(PLACED_NETLIST)

# ----------------------------------------------------------------------------
# export_placed.tcl  Placed database to DEF and netlist
# ----------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PLACED_DB)

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

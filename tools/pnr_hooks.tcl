# ----------------------------------------------------------------------------
# pnr_hooks.tcl  Layout steps that need laypnr's own commands
# ----------------------------------------------------------------------------

# Layer range for single nets, which both routers and the repairs keep
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

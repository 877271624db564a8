# LAYER RANGE OF NETS
# The router and the repairs keep the given nets on the layer range, as far as
# they can, through the layout tool's own command.
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

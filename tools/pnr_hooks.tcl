# LAYER RANGE OF NETS
# The router and the repairs keep the given nets on the layer range, as far as
# they can, through the layout tool's own command.
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# PRICE OF SPEED IN REPAIR
# The share of cell area that the repairs may spend on each percent of the
# period, through the layout tool's own option (set_opt_config
# -area_per_period, whose default is 1.2). Repair stops where a step would
# cost more than that.
proc set_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}


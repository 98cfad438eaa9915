# Layout steps that take the router's own options

# Clock trees with their skew bounded: unbounded, the tree builder spends
# skew on timing.
proc build_clock_tree {max_skew} {
    clock_tree_synthesis -max_skew $max_skew
}

# Routing layers kept to by the given nets, and by the buffers that later
# repairs put on them
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Clock trees on the given nets alone, each built and balanced on its own,
# with the skew bounded and the slew at register pins held under max_slew
proc build_clock_trees {max_skew max_slew nets} {
    clock_tree_synthesis -max_skew $max_skew -max_sink_slew $max_slew -clk_nets $nets -no_tree_balance
}

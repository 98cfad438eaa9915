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

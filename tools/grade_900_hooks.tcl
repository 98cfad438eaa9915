# Layout steps of the 900 MHz grade that take the router's own options
source tools/layout_hooks.tcl

# Clock trees with their skew bounded, the slew at register pins held under
# max_sink_slew with room for routing, and each leaf's sinks within
# max_diameter microns
proc build_clock_tree_slew {max_skew max_sink_slew max_diameter} {
    clock_tree_synthesis -max_skew $max_skew -max_sink_slew $max_sink_slew -sink_clustering_max_diameter $max_diameter
}

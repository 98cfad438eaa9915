channel_group: clock trunk layers
=================================

The trunk of the clock tree, every clock net that reaches no register or
macro, is meant to run on M5 and M6, and the leaves on M2 to M4.
``route.tcl`` gave the router the clock layer range M5-M6 and held the leaf
nets to M2-M4 by name. The first ``make check-clock-layers`` on the final
layout failed::

    layer      trunk um    access um      leaf um
    M2              4.0         13.3       1617.3
    M3             19.2         16.3       2629.7
    M4              2.8         19.9       1284.9
    M5            835.1          0.0          0.0
    M6            676.8          0.0          0.0

    FAIL trunk nets off M5 and M6: _04556_, _04557_, _04562_, _04565_, _04568_, clk_core,
      clknet_3_1__f__04554_, clknet_4_3_0_clk_core, clknet_leaf_0_clk_core, clknet_leaf_1_clk_core

The nets off the trunk layers are short: a clock gate's output into the
buffer beside it, or a buffer 1 to 5 um from its loads. The clock layer
range binds the global router, but such nets stay within a gcell or two,
and the detailed router took them on M2 and M3. We now hold the trunk nets
to M5-M6 by name as well, as the leaves are held to M2-M4.

================================== ========= =========
                                   before    after
================================== ========= =========
trunk wire off M5 and M6 (um)      26.0      0
trunk wire on M5 / M6 (um)         835 / 677 876 / 698
pin access on M2 to M4 (um)        49.5      40.2
setup WNS, extracted (ps)          49.9      49.8
hold WNS, fast corner (ps)         5.8       5.6
router violations                  0         0
================================== ========= =========

Pin access is wire within 0.5 um of a pin of the same net. The check counts
wire by shapes, so a stub's length includes its line-end extensions. It
trusts the database's clock marking for the nets below a cell, which the
tree builder and the macro buffers set. Its own test spoils a copy of the
final layout with 2 um of M3 on the trunk net with the longest M6 wire, and
sees the check fail on it.

channel_group: macro clocks on the register tree
================================================

``make cts-group`` builds the tree with the three macros' clock pins taken
off their nets, then gives each macro a buffer of its own beside its clock
pins, fed by the net that drives the nearest leaf buffer of its old clock.
The first version gave every macro clock pin its own BUFx12f, four of them on
the net that feeds the datapath leaves beside the two register files. At
global route that net's loads were over the 60 ps clock limit at the slow
corner::

    clkbuf_leaf_7__04551_/A                60.00   62.67   -2.67 (VIOLATED)
    clkbuf_leaf_5__04551_/A                60.00   62.62   -2.62 (VIOLATED)
    clkbuf_leaf_0__04551_/A                60.00   62.47   -2.47 (VIOLATED)
    ... 6 pins in all, the last at 60.15 ps

The four BUFx12f inputs add 9 fF to a net that the tree had sized without
them, and the repairs leave clock nets alone. We now put one BUFx24 beside
each macro, driving all of its clock pins (2.3 fF on the feed for each
memory), and the stage gives the feed's driver the next size up when its
loads come within 10% of the limit at placement. That step did not fire on
the current layout.

The same run showed a fault of the script: the register files' ``wclk`` pins
were left on no net, because the pins were kept in a dictionary that held
only one pin for each macro. The router's checker reported "2 input(s) on no
net". Both pins of each register file now hang on its buffer, and the final
database has no input on no net.

========================================= ============ ============
global route, slow corner                 before       after
========================================= ============ ============
clock pins over 60 ps                     6            0
worst slew on the datapath feed (ps)      62.7         under 54
macro clock buffers                       5 BUFx12f    3 BUFx24
setup WNS (ps)                            34.6         42.0
hold WNS at the fast corner (ps)          6.6          6.5
========================================= ============ ============

The before column is from an earlier placement, since rebuilt from changed
RTL, so the two columns differ in more than the buffers. On the final layout
the inputs of the three macro buffers sit at 45 to 49 ps, the record memory's
being the worst pin of the tree at the slow corner (``make
check-clock-slew``). The macros' arrival was not compared with
the registers' mean, since sign-off's port skew leaves macros out.

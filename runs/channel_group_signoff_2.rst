Partition sign-off, second whole run
====================================

After the first whole run, the two unread low bits of the configuration bus
were listed with their reason, the testbench gained the checks that raised
the mutant scores, and the figures were recorded. The second whole run of the
sign-off command on the routed partition, with nothing on the pending list,
gave a pass. It took 11.5 minutes on six cores.

Verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 20 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  lvs          7 of 7 items passed, 81 s
    PASS  electrical   13 of 13 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  corners      11 of 11 items passed, 95 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  routing      6 of 6 items passed, 110 s
    PASS  placement    4 of 4 items passed, 140 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  bench        13 of 13 items passed, 297 s
    PASS  crossings    2 of 2 items passed, 313 s
    PASS  exceptions   3 of 3 items passed, 315 s
    PASS  clocks       10 of 10 items passed, 315 s
    PASS  constrained  19 of 19 items passed, 315 s
    PASS  sdc          22 of 22 items passed, 315 s
    PASS  macros       11 of 11 items passed, 362 s
    PASS  rtl          7 of 7 items passed, 415 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  gatesim      20 of 20 items passed, 577 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  power        3 of 3 items passed, 623 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 688 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================== =====================
figure                                   value
======================================== =====================
setup slack (SS, end-of-life derate)     +57.4 ps
hold slack (FF, clock derate)            +6.0 ps
clock pin slew at TT                     35.8 ps
clock latency, skew                      219 ps, 23 ps
static drop                              0.45% (limit 0.9%)
power (workload run)                     24.1 mW
coverage, lines and branches             99.9%, 99.8%
mutants caught, all and control          27 of 30, 14 of 20
placed cells, utilisation                29,161, 64.3%
======================================== =====================

What the command does not judge is covered by the project's own scripts:
scan shift through both chains (2,181 and 2,180 flops), clock transition at
every pin of the tree at each corner and mode (49.4 ps at SS), trunk layers
(M5 and M6 only), SLVT share (0.14%) and the floorplan targets. The power and
drop figures rest on typical-only macro views and the specification's macro
powers, so they are estimates. The DRC deck ran on 36 of the die's 98
windows, as the command draws them.

Partition sign-off, first whole run
===================================

The routed partition (``make final-group`` on the RTL with the drain at stop)
was given to the sign-off command with every check but coverage and mutants,
which run separately while the testbench is extended for them. The run took
16 minutes on four cores and at most about 9 GB.

Verdict lines::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 408 of 13521 compare points rest on 20000 random cycles
    PASS  sdc          22 of 22 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 98 windows; --seed draws others
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for channel_group

============================ =============
figure                       value
============================ =============
setup slack                  +57.4 ps
hold slack                   +6.0 ps
clock pin slew at TT         35.8 ps
clock latency, skew          219 ps, 23 ps
port skew                    18.8 ps
power (workload)             24.2 mW
static drop                  0.45% (limit 0.9%)
placed cells, utilisation    29,161, 64.3%
============================ =============

The structure failure is the two low bits of the configuration bus's byte
offset, which select nothing because every register is 32 bits wide. They are
now listed as unread inputs with that reason. The record check fails until a
run with ``--record`` writes the figures. Not run here: coverage and mutants.
The rtl check rests on random cycles for 408 compare points inside the allpass
multipliers, which synthesis restructures; the equiv check proves the final
netlist against the synthesized one. The power and drop figures are estimates,
because the macros have typical views only and their power is what Liberty
and the specification's 1.5 mW and 0.8 mW give.

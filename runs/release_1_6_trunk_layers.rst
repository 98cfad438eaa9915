Release 1.6: the 32-channel top's clock trunk on M6 and M7
==========================================================

The release 1.6 layout of the 32-channel top (``propagation_emulator_lp1``,
final DEF of commit eba4370) passed sign-off but failed the project's own
trunk layer check, against the requirement's clock trunks on M6 and M7 at
the top with all trunk wire outside pin access on those layers::

    layer      trunk um    access um      leaf um
    M2              0.6          9.8        789.4
    ...
    FAIL 0.6 um of trunk wire on M2
    FAIL trunk nets off M6 and M7: clknet_4_5_0_clock_late_out

The miss
--------

The net ``clknet_4_5_0_clock_late_out`` had its BUFx4f driver
``clkbuf_4_5_0_clock_late_out`` at (335.016, 99.900) um and three loads:
``clkbuf_5_7__f_clock_late_out`` (BUFx24) at (336.150, 99.900), its copy
``..._split4`` at (337.770, 99.630) and a second copy ``..._split6`` at
(332.208, 170.370). Both copies came from the tree script's repair of clock
nets near the transition limit, which splits a net whose driver is already
the strongest and puts a copy of the driver, on the driver's input net,
halfway between the driver and the loads it takes. For ``split4`` the loads
it took stood within a few um of the original, so the copy landed in the
same row, abutting the original, with the trunk net's driver 0.7 um on the
other side. The router reached ``split4`` and ``split6`` from M6 and M7, but
joined the driver's output pin to the original's input by an M2 wire from
x = 335.488 to 336.110 um (0.62 um), outside the 0.5 um of pin access of
either pin.

The layout of this round before the repair passed the layer check but
missed the 60 ps clock transition (62.1 ps at SS); the repair mended the
transition and brought the three cells of one trunk net together.

The mend
--------

Every cell that the repair adds, a copy of a driver or a repeater, is placed
by one procedure (``flow/propagation_emulator/clock_copy.tcl``): at the
point the repair asks for where that point stands at least 5 um (three
widths of a BUFx24) from every other cell of the net that feeds it and from
every clock buffer it drives, and otherwise at the nearest clear point of a
0.5 um grid around it. The tree scripts of the three delivered tops call
it: the 32-channel top's (``flow/propagation_emulator_lp1/cts.tcl``), the
900 MHz top's repeater (``flow/propagation_emulator_900_metal_eco/cts.tcl``)
and the derivative's (``flow/propagation_emulator_16/cts.tcl``).

On the 32-channel top ``split4`` now stands 3.9 um from the point asked
for. The 900 MHz top's three repeaters already stood clear, and the
derivative's repair adds no copy: their tree stages gave databases byte for
byte equal to those before (md5 3120ddff and 048efa9b), so their later
stages did not run again and their layouts are unchanged (final DEFs
c5bcc126 and 80d13a7c).

The tree scripts of earlier releases that place a copy the old way (the
900 MHz partitions' and the spare top's) were left as they are: their
layouts are those signed off in their releases, and their trunk layer
checks pass.

The layout
----------

One new layout of the 32-channel top, from the tree stage on (commit
9d86fb7, ``make lp-top`` on four threads; final DEF sha256 fef5f940). The
hold ECO in both modes added or resized 282 cells and routed 552 nets again.

.. image:: propagation_emulator_lp1.png
   :width: 600

The routed top of this layout (``make picture-delivered``). The project's
own scripts on it (``make own-checks-lp1``):

- trunk layers: PASS, no trunk wire off M6 and M7 (M6 3,155.4 um, M7
  2,090.2 um; pin access 9.9 um on M2, 12.8 on M3, 26.6 on M4, 31.6 on M5);
- clock transition at every pin of the tree: 59.7 ps at SS (at
  ``clkbuf_5_7__f_clock_late_out_split6/A``), 44.3 ps at TT and 43.5 ps at
  FF, in both modes, against 60 ps (57.8 ps at SS before);
- flat timing in both modes at SS, FF and TT: setup +48.3 ps, hold +7.5 ps
  at worst; scan shift through the top's 18 chains and the partition's 2;
  the four-state reset check 30 of 30; SLVT 0.09% of the top and 2.36% of
  the design; the floorplan checks of both levels; the partition's clock
  checks; the memory wrappers' comparison and proof; the view comparison's
  test: all pass;
- drop split (on the sign-off report below): 0.400% + 0.724% = 1.124%,
  against 0.9%, 2.0% and 3%.

The worst clock transition is 0.3 ps under the limit. It is the input of
the copy ``split6``, 70 um north of its BUFx4f driver: the repair judges each
net on the placement's wire estimate at 50 ps, and this net reads under
that there. It passed here, and another extraction read it 0.09 ps over the
limit; the repair was mended after this run (run record "Release 1.6: the
32-channel top's clock transition").

Sign-off
--------

``signoff run signoff/propagation_emulator_lp1.toml -j 7 --record`` on the
new layout::

    PASS  frozen       4 of 4 items passed, 276 s
    PASS  bench        16 of 16 items passed, 311 s
    PASS  crossings    12 of 12 items passed, 357 s
    PASS  slack        42 of 42 items passed, 497 s
    PASS  clocks       16 of 16 items passed, 709 s
    PASS  ir           2 of 2 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 3206 s
    PASS  faults       5 of 5 items passed, 424 s
    SIGNOFF PASS propagation_emulator_lp1: 31 passed; not applicable: antenna, rebuilt, record

================================  ===================  ==================
figure                            this layout          eba4370's layout
================================  ===================  ==================
setup at SS                       +132.7 ps            +113.1 ps
hold at FF                        +10.2 ps             +10.2 ps
power on the workload at TT       153.34 mW            153.35 mW
static drop, VSS and VDD          0.724%, 0.571%       0.747%
cell area of the top              2,041.6 um2          2,046.2 um2
top cells (final summary)         16,456               16,524
frozen ports, pins, order,        0 changes            0 changes
outline
coverage, lines and branches      99.9%, 99.8%         99.9%, 99.8%
mutants caught, all and control   27/30, 18/20         27/30, 18/20
planted faults caught             5 of 5               5 of 5
================================  ===================  ==================

The clean ``make signoff`` of this commit (run record "make signoff from a
clean checkout of release 1.6") rebuilt the same final DEF and recorded the
same figures.

Attempts
--------

One: the first layout with the mend met both the layer target and the
transition limit. No item goes to ``signoff/pending``.

Release 1.6: the 32-channel top's clock transition
===================================================

A check of the kit's rules on commit 0dafb7a, run outside the sign-off
command here, found one pin of the 32-channel top's clock tree over the
constraints' 60 ps transition limit on clock paths, in both modes at SS::

    propagation_emulator_lp1:electrical:slew/func/SS: 1 pins over; worst clkbuf_5_7__f_clock_late_out_split6/A 0.06009 ns (at most 0.06)
    propagation_emulator_lp1:electrical:slew/shift/SS: 1 pins over; worst clkbuf_5_7__f_clock_late_out_split6/A 0.06009 ns (at most 0.06)

The sign-off command passed that layout, and the project's own clock
transition check read the same pin at 59.7 ps (run record "Release 1.6: the
32-channel top's clock trunk on M6 and M7"). The limit is the
specification's and is not eased; the pin was 0.3 ps under it on one
extraction and 0.09 ps over on another.

The probe
---------

A probe of the tree stage of that layout printed the net of that pin,
``clknet_4_5_0_clock_late_out`` (a BUFx4f driver and the BUFx24 copy
``split6``), after each step of the repair of clock nets near the limit::

    round 3, after the split:   split6 at (330.8, 135.4), 47.3 ps at its input
    after the legaliser:        split6 at (332.2, 170.4), 64.3 ps at its input
    end of the tree stage:      64.2 ps

The repair judged the nets on the placement's wire estimate in six rounds
and legalised the placement once, after the last. The copy was asked for
among the rows east of the middle partition row, which the top's logic
fills, and the legaliser placed it in the channel 35 um north, where no
round judged it.

The repair
----------

The repair of ``flow/propagation_emulator_lp1/cts.tcl`` now works as
follows:

- Each round of the repair ends with the placement legalised, and each
  copy's move by the legaliser is written to the stage's log. The next
  round judges every clock net where its cells then stand.
- The rounds go on until one finds no net to repair; if a twelfth round
  still finds one, the stage stops with an error.
- A net over 50 ps gets a stronger driver, whatever its number of loads; a
  split needs two loads or more.
- The hand-built buffers of the distribution (``clock_port``,
  ``clock_centre``, the row, pad, group and register tree roots) are only
  sized, never split. Their topology sets the partitions' arrivals, and a
  copy of the port buffer loads the port's own net, which no round can
  repair (attempt 1 below).

The tree stage of the layout below converged in six rounds:

- round 3: ``split6`` moved 35.0 um by the legaliser;
- round 4: ``clkbuf_4_5_0_clock_late_out``, 64.3 ps, BUFx4f to BUFx5;
- round 5: the same, 56.4 ps, BUFx5 to BUFx6f;
- round 6: nothing to repair; two hand-built nets read over 50 ps on the
  estimate and stay as they are (``clock_port_out`` 51.0 ps,
  ``clock_late_out`` 51.0 ps at their BUFx24 drivers). Their routed pins
  read 46.1 ps (``clock_centre/A``) and under.

The stop after twelve rounds was seen to fail once: the stage run with the
bound set to one round (a copy of the script outside the repository)
stopped with ``cts: clock nets still over 50 ps after 1 rounds of repair``
and exit status 1.

The scripts of the other delivered tops (``flow/propagation_emulator_900_metal_eco/cts.tcl``,
``flow/propagation_emulator_16/cts.tcl``) and of earlier releases are not
changed: their layouts are those signed off, and their own clock
transition checks read 58.2 ps (900 MHz grade) and 46.3 ps (derivative) at
SS on the layouts rebuilt here.

The layout
----------

One new layout of the 32-channel top from the tree stage on (commit
7a9a300, ``make lp-top`` on four threads; final DEF sha256 6e78af9d). Before
it, the same build at commit 0dafb7a rebuilt that commit's layout byte for
byte (fef5f940), and the other delivered tops' final DEFs byte for byte
(c5bcc126 and 80d13a7c); the stages before the tree stage (the top's
placement and the release 1.2 partition) are unchanged. ``make final-group
final-top`` and ``make lp-top`` from a fresh clone of 7a9a300 rebuilt
6e78af9d byte for byte. The hold ECO in both modes added or resized 235
cells and routed 467 nets again.

.. image:: propagation_emulator_lp1.png
   :width: 600

The routed top of this layout (``make picture-delivered``). The project's
own scripts on it (``make own-checks-lp1``):

- clock transition at every pin of the tree (2,132 pins): 48.4 ps at SS
  (at ``clock_row2_west/A``), 44.0 ps at TT and 44.0 ps at FF, in both
  modes, against 60 ps; ``split6`` reads 44.5 ps at SS;
- trunk layers: PASS, no trunk wire off M6 and M7 (M6 3,113.7 um, M7
  2,095.4 um; pin access 10.2 um on M2, 12.3 on M3, 26.3 on M4, 29.1 on
  M5);
- flat timing in both modes at SS, FF and TT: setup +48.3 ps, hold +7.5 ps
  at worst; scan shift through the top's 18 chains and the partition's 2;
  the four-state reset check 30 of 30; SLVT 0.04% of the top and 2.35% of
  the design; the floorplan checks of both levels; the partition's clock
  checks; the memory wrappers' comparison and proof; the view comparison's
  test: all pass;
- drop split (on the sign-off report below): 0.400% + 0.734% = 1.134%,
  against 0.9%, 2.0% and 3%.

Sign-off
--------

``signoff run signoff/channel_group_lp1.toml`` (the partition, unchanged):
SIGNOFF PASS, 31 passed, its figures the same as those recorded (18 of 18
compared). Then ``signoff run signoff/propagation_emulator_lp1.toml -j 11
--record`` on the new layout::

    PASS  frozen       4 of 4 items passed, 171 s
    PASS  bench        16 of 16 items passed, 209 s
    PASS  electrical   13 of 13 items passed, 314 s
    PASS  slack        42 of 42 items passed, 315 s
    PASS  clocks       16 of 16 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 742 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  drc          3 of 3 items passed, 1291 s
    PASS  faults       5 of 5 items passed, 201 s
    SIGNOFF PASS propagation_emulator_lp1: 31 passed; not applicable: antenna, rebuilt, record

================================  ===================  ==================
figure                            this layout          0dafb7a's layout
================================  ===================  ==================
setup at SS                       +96.4 ps             +132.7 ps
hold at FF                        +10.0 ps             +10.2 ps
power on the workload at TT       153.35 mW            153.34 mW
static drop, VSS and VDD          0.734%, 0.490%       0.724%, 0.571%
cell area of the top              2,052.0 um2          2,041.6 um2
top cells (final summary)         16,552               16,456
frozen ports, pins, order,        0 changes            0 changes
outline
coverage, lines and branches      99.9%, 99.8%         99.9%, 99.8%
mutants caught, all and control   27/30, 18/20         27/30, 18/20
planted faults caught             5 of 5               5 of 5
================================  ===================  ==================

The worst setup path at SS is from ``u_core_reset.reset_logic_n`` to the
partition port ``u_group7/cfg_req``. The sign-off command's clocks check
reads transition at TT only (32.2 ps, at 1,624 register clock pins); the
figures at SS above are the project's own check.

``make handoff handoff-check`` then wrote the hand-off views of both
levels again, the top's from this layout, and read them back: every
read-back passed, own checks 27 passed, models against the routed layouts
within 7.40 ps late and 0.53 ps early at the top (run record "Hand-off
views", section "Release 1.6").

No clean ``make signoff`` ran on this commit: the one of release 1.6 (run
record "make signoff from a clean checkout of release 1.6") ran at commit
9d86fb7, on the earlier layout of this top.

Attempts
--------

1. The rounds legalised and run until none repairs, with no bar on the
   hand-built buffers: the repair split ``clock_centre`` in round 7 and
   ``clock_port`` in round 8. The port's copy, legalised 31 um from the
   point asked for, put the port's net at 72.7 to 73.0 ps at SS (three pins
   over 60 ps, own check FAIL), and the partitions' clock arrivals rose by
   about 30 ps. Dropped.
2. The same with the hand-built buffers sized but never split: the layout
   above, the transition limit met by 11.6 ps at SS.

No item goes to ``signoff/pending`` and none to the known issues.

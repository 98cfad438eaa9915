Hand-off views of both levels
=============================

``make handoff`` writes the views that a chip team needs of ``channel_group``
and ``propagation_emulator`` into ``build/handoff/``, from the final databases
as they stand, and ``make handoff-check`` reads each view back in the tool
that consumes it and compares each level's models with its routed layout.
The rules are in ``handoff.mk`` and the scripts in ``flow/handoff/``.

The run recorded here took the final layouts at the new outline (partition
137.322 x 69.930 um, top 472.446 x 250.290 um; ``final.odb`` sha256 f8dfdb31
and f4042341), which both sign-off runs had judged PASS, and the own checks
of the project run on them. From an empty hand-off folder ``make handoff``
took 45 s and ``make handoff-check`` another 3 minutes, on three cores.

What is handed off
------------------

============================ ===================================================
folder                       contents
============================ ===================================================
``gds/``                     final GDS of each level; the top's is the merge
                             with the eight partitions
``def/``                     final DEF of each level
``netlist/``                 routed netlists with scan (``LEVEL.v``), and the
                             same without taps and fill (``LEVEL.logical.v``)
``lef/``                     abstracts of both levels; the top's is new
``lib/``                     models of both levels at SS, TT and FF
``spef/``                    parasitics of both levels at each corner
``sdc/``                     constraints by level and mode, with the derate
                             and slew scripts
``reports/``                 clock trunk layers and clock slew of both levels,
                             and a summary of the own checks
``manifest.txt``             commit, sources, commands and sha256 of each file
============================ ===================================================

Parasitics
----------

The SPEF of each corner is the sign-off command's extraction of that corner,
taken only while the sign-off run's DEF is the final one. On an earlier
layout, which no sign-off run had read, the target refused it::

    manifest: the sign-off run of build/signoff/channel_group/report.json read another
      build/channel_group/final/final.def; run the sign-off again before the hand-off

``HANDOFF_SPEF_FROM=flow`` takes the final stage's own extraction instead,
for a hand-off ahead of sign-off. The two are not interchangeable. Timed in
the router at SS on the layouts recorded here, the port figures with the
sign-off extraction differed from those with the final stage's as follows:

================================= ============== =======================
figure (ps, sign-off less flow)   channel_group  propagation_emulator
================================= ============== =======================
input setup                       up to +5.5     -12.2 to +18.6
input hold                        down to -2.9   -11.9 to +10.5
clock to output, late             up to +3.2     -6.8 to +7.0
clock to output, early            down to -2.7   down to -8.9
reset pin to output                              up to +12.0
================================= ============== =======================

Constraints
-----------

The constraints are written by the timer from each level's SDC at SS, so the
port budgets count from the register that ``at_mean_arrival`` picks there as
the reference. At TT and FF that register's clock sits within 2.5 ps of the
mean arrival. The files set the units and leave out the derates and slew
limits, which ``sdc/derate.tcl`` (with ``SIGNOFF_CORNER``) and
``sdc/transition.tcl`` give.

Reset arcs
----------

Each model is written from the functional SDC without its
``set_driving_cell`` lines, one corner a session, with ``scan_en`` and
``test_mode`` free so that the shift mode can be timed with the same model.
The reset pins reach the top's outputs through the asynchronous clears of the
synchronizers, and the timer leaves paths through a clear out unless
``sta_preset_clear_arcs_enabled`` is set. Without it the model writer still
gave the arcs, but on the asserting edge it missed the path through the
clear, so the model was optimistic. With the variable set in the model's
session and in the comparison, the arcs agree (SS, top):

================================================= ============ ============
figure, model less routed (ps)                    without      with
================================================= ============ ============
rst_core_n to band_valid and band_sample          +142.6       -3.5
rst_reg_n to reg_ack and reg_rdata                +104.9       -2.6
rst_reg_n setup to clk_core                       +107.8       0.0
figures over the tolerance                        180          0
================================================= ============ ============

Every corner's top model holds 111 arcs from ``rst_core_n`` (three
``band_valid``, 108 ``band_sample``) and 33 from ``rst_reg_n`` (``reg_ack``
and 32 ``reg_rdata``). In ``shift`` the reset pins pass the synchronizers
through the bypass. On an earlier layout those paths read 1 to 3 ps shorter
than the functional ones at SS.

Agreement of the models
-----------------------

Both sides read one SDC, made from the hand-off SDC: port budgets from the
ideal clock edge, since a model has no inner pin to refer to, and without the
exceptions that name inner pins or ignore the clock latency between clocks,
which a model can't hold. Each figure is the worst slack of a port, check
and clock. The routed side runs in the router, which wrote the models, with
the hand-off DEF and SPEF; the model side runs in the timer. Difference is
the model's slack less the routed layout's:

====== ========================= ============= =================
corner check                     channel_group propagation_emulator
====== ========================= ============= =================
SS     input setup               -0.07         -2.88
SS     input hold                0.00          0.00
SS     clock to output, late     -3.08         -5.99
SS     clock to output, early    -0.37         -0.48
SS     reset pin to output                     -3.47
TT     input setup               -0.06         -0.19
TT     input hold                0.00          0.00
TT     clock to output, late     -0.48         -0.63
TT     clock to output, early    -0.16         -0.38
TT     reset pin to output                     -0.49
FF     input setup               -0.03         -0.15
FF     input hold                0.00          0.00
FF     clock to output, late     +4.26         +6.42
FF     clock to output, early    -0.12         -0.31
FF     reset pin to output                     -0.44
====== ========================= ============= =================

The models' delay arcs carry no derate: the derates are read over the model,
as over the kit's cells, and the setup and hold arcs already hold the derates
inside the block. The partition's own views are written the same way, so the
top derates their clock to output once, not twice as the run record of those
views supposed. A model arc then takes one derate for its whole delay. At SS
that is the cells' 1.1235 on its wires too, where the routed layout takes
1.05, so clock to output reads up to 6.0 ps pessimistic. At FF it is the
data's 1.05 on its clock tree too, where the routed layout takes 1.092, so
clock to output reads up to 6.4 ps optimistic (``band_sample[65]``). The
tolerance is 10 ps on late figures, which covers these with room for
interpolation and stays far below the 37.5 ps of setup uncertainty. Early
derates are one figure for cells and wires, so early figures differ only by
the tables' interpolation (0.48 ps at most), and their tolerance is 2 ps, a
fifth of the hold uncertainty. On an earlier layout we timed the routed side
in the timer instead, and its early figures came up to 5.5 ps apart from the
models, so the two timers do not agree that closely on a routed netlist.

Read-back
---------

Lines from the logs of ``make handoff-check``::

    gds_check: propagation_emulator holds 8 channel_group, drawn on 34 layers
    layout_check: propagation_emulator LEF 472.446 x 250.290 um, 453 signal pins, supplies VDD VSS, 15 obstructions
    timing_check: propagation_emulator.logical.v 16082 cells of 77 kinds, 0 taps and fill without a model
    timing_check: propagation_emulator propagation_emulator.func.sdc SS setup 124.2 ps, hold 26.0 ps
    timing_check: propagation_emulator propagation_emulator.func.sdc FF setup 390.8 ps, hold 3.1 ps
    timing_check: channel_group.v 144993 cells of 110 kinds, 117504 taps and fill without a model
    timing_check: SPEF leaves 34 drivers unannotated (0 with loads) and 0 in part
    compare: propagation_emulator PASS, largest difference 6.42 ps late (tolerance 10), 0.48 ps early (tolerance 2), 0 figures out

The drivers without parasitics drive no load: the unused read-data bits 48 to
63 of the two delay-buffer macros and the address bits ``cfg_addr[1:0]`` in
the partition, ``reg_addr[1:0]`` at the top. All 27 own checks passed. The
tests of the checks (``make test-handoff``) pass their good cases and fail a
model with one arc 30 ps slower, a top streamed without the partition's
layout, an abstract one row too tall, an SDC whose reference register is
gone, and own checks that failed or predate the layout.

Release 1.6
-----------

The views of the three release 1.6 tops were written from their final
layouts of commit 9d86fb7 in the working tree, each after its sign-off run
on the same final DEF, so that the SPEF of each corner is that run's
extraction, and read back:

- ``make handoff handoff-check`` (``build/handoff/``):
  ``channel_group_lp1`` and ``propagation_emulator_lp1``. Every read-back
  passed, own checks 27 passed; models against the routed layouts within
  4.62 ps late and 0.28 ps early (partition) and 7.47 ps and 0.52 ps (top).
  The 32-channel top's views were written again from its layout of commit
  7a9a300 (final DEF sha256 6e78af9d), after its sign-off run on that DEF
  (run record "Release 1.6: the 32-channel top's clock transition"): every
  read-back passed, own checks 27 passed, models within 4.62 ps and 0.28 ps
  (partition) and 7.40 ps and 0.53 ps (top); its clock reports there read
  48.4 ps at SS and trunk wire on M6 and M7 only.
- ``make handoff-spare`` (``build/handoff_spare/``):
  ``channel_group_900_spare`` and ``propagation_emulator_900_metal_eco``.
  Every read-back passed, own checks 27 passed; models within 4.40 ps late
  and 0.23 ps early (partition) and 6.91 ps and 0.59 ps (top).
- ``make handoff-16`` (``build/handoff_16/``): ``channel_group_lp1`` and
  ``propagation_emulator_16``. Every read-back passed, own checks 27
  passed; models within 4.62 ps and 0.28 ps (partition) and 5.91 ps and
  0.67 ps (top).

The tolerances are 10 ps late and 2 ps early, as above. The 32-channel
top's views replace those of its earlier layout in ``build/handoff/``; its
clock-trunk layer report there shows trunk wire on M6 and M7 only. The
spare partition's clock reports were written again by its own checks
(``check-sp-clock-layers``, ``check-sp-clock-slew``) before its hand-off,
since the working tree no longer held them (trunk on M5 and M6 only,
47.9 ps at SS), and the 900 MHz top's by ``check-sp-eco-clock-layers`` and
``check-sp-eco-clock-slew`` (M6 and M7 only, 58.2 ps at SS).

Open points
-----------

The top's sign-off run read the shift SDC before its last change, which the
manifest lists under the run's changed inputs; the partition's run read the
same inputs as the hand-off. With the partition models and the sign-off
extraction the top's functional hold at FF reads +3.1 ps, where the flat
check, on the final stages' extraction, reads +7.9 ps. The comparison takes
the worst slack of each port, check and clock, not every arc of the model,
and leaves out the exceptions named above. It runs with the functional SDC
and the test pins free; the shift SDC, which holds ``test_mode`` at 1, was
not compared. The top's abstract closes M1 to M9 over its whole outline, so
the chip can't route across it. The GDS read-back checks the structure of
each layout, not its rules or connectivity.

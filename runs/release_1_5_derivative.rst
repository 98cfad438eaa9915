Release 1.5: sixteen-channel derivative
=======================================

The derivative puts four release 1.2 partitions under a new top of 16
channels (plan "Sixteen-channel derivative, release 1.5"). The partition is
used as release 1.2 built it, final DEF 6e1d9075, with its netlist, GDS,
abstract and timing views, and only the top is laid out. The figures below
come from the layout of commit 9de0e9c onwards (final DEF sha256 6e588a1f,
unchanged since), and ``propagation_emulator_16`` gives SIGNOFF PASS with
``--record`` on it (30 passed, commit baeef67)::

    PASS  slack        42 of 42 items passed, 57 s
    PASS  ir           2 of 2 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 519 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 139 s
    SIGNOFF PASS propagation_emulator_16: 30 passed; not applicable: frozen, antenna, rebuilt, record

Floorplan
---------

The slots keep the 32-channel top's pitches. A pitch is the partition plus a
10 um channel, rounded up to a multiple of 0.192 um, so that the partitions'
pins stay on the top's M4 to M7 tracks: 137.322 + 10 gives 147.456 um across
(768 steps) and 69.930 + 10 gives 80.064 um up (417 steps). The west and south
strips are 20 um rounded the same way, 20.160 um, and both channels come out
at 10.134 um.

The hub column is sized from the hub's cells as the floorplan gathers them
(the band combiner's registers and every gate whose loads are all in the hub
or are band outputs): 3,242 cells of 531.8 um2 with their scan flops. At 18%
of the column's 150.21 um of rows above the south strip, against about 8% in
the 32-channel top's hub slot, the column needs 531.8 / (0.18 x 150.21) =
19.67 um, so it is set to 20 um.

============================= ===========================================
dimension                     value
============================= ===========================================
width                         20.160 + 2 x 147.456 + 20.0 = 335.072 um,
                              335.124 um in whole sites (6,206 of 0.054)
height                        20.160 + 80.064 + 69.930 = 170.154 um,
                              170.370 um in whole rows (631 of 0.27)
hub column                    x 315.072 to 335.124 um, 20.052 um wide,
                              above the south strip
die area                      57,095 um2 (goal at most 62,000)
aspect                        1.967
channels                      10.134 um both ways (limit 12)
bumps                         8 by 4 at 40 um, 16 VDD and 16 VSS
============================= ===========================================

The project's floorplan check passes all 12 of its checks on the placed top
(``make check-dv-floorplan``), and its test fails each of 15 spoiled copies
on its own check (``make test-dv-floorplan``, 17 of 17 cases).

.. image:: propagation_emulator_16.png
   :width: 600

The routed top: groups 0 and 1 in the south row, 2 and 3 in the north row,
the hub column shaded at the east edge, the strips along the west and south
edges and the horizontal channel between the rows, with the 45 spare modules
highlighted.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - target
     - limit
     - figure
     - run
   * - setup at SS, end-of-life derate
     - WNS >= 0
     - +119.1 ps (ports), +163.6 ps between registers
     - sign-off ``slack``
   * - hold at FF, capture-clock derate
     - >= 0
     - +9.9 ps
     - sign-off ``slack``
   * - flat timing, SS, FF and TT, both modes
     - WNS >= 0
     - setup +48.3 ps (SS), hold +7.5 ps (FF)
     - ``make own-checks-16`` (flat-timing)
   * - transition, data
     - 90 ps
     - 86.9 ps (SS), 64.4 ps (TT), 53.5 ps (FF), both modes, at
       ``band_sample[15]``
     - sign-off ``electrical``
   * - transition, clocks
     - 60 ps
     - 53.2 ps (SS), 44.2 ps (TT), 42.9 ps (FF)
     - ``check-dv-clock-slew``
   * - clock trunks
     - M6 and M7
     - 2,042 um on M6, 1,280 um on M7, none elsewhere
     - ``check-dv-clock-layers``
   * - SLVT share
     - at most 28%
     - 0.16% of the top, 2.33% of the whole design
     - ``slvt-share``
   * - channels
     - at most 12 um
     - 10.134 um
     - ``check-dv-floorplan``
   * - static drop
     - 3% a rail, 0.9% and 2.0%
     - top 0.589% (VDD), 0.461% (VSS); partition 0.40%
     - sign-off ``ir``; ``ir-split``
   * - latency
     - at most 36 cycles
     - 33 cycles, fixed
     - sign-off ``bench``, goal ``latency_headroom_cycles`` = 3
   * - channel rate
     - 200 MS/s
     - 200 MS/s
     - sign-off ``bench``, goal
   * - die area
     - at most 62,000 um2
     - 57,095 um2
     - sign-off goal ``die_area_um2``
   * - power on the workload at TT
     - at most 80.0 mW
     - 77.3 mW
     - sign-off ``power``, goal ``power_mw``

The own scripts pass on the derivative (``make own-checks-16``): scan shift
through all ten chains (partition chains of 2,180 and 2,179 flops, chain 8 of
1,125 and chain 9 of 94), the four-state reset check (26 of 26), flat timing
in both modes at SS, FF and TT, the SLVT share, the drop split, the floorplan
check and its test, clock transition and trunk layers, and the spare-field
report.

Worst paths
-----------

================= =========== ==========================================================
check             slack       path
================= =========== ==========================================================
top, setup SS     +119.1 ps   ``u_core_reset.stage[2]`` to ``band_sample[61]``, the reset
                              gating of the band outputs against their 625 ps budget
top, setup SS     +163.6 ps   ``u_band_combiner.first`` to
                              ``u_band_combiner.accumulator[1][0][19]``, register to
                              register
top, hold FF      +9.9 ps     ``u_band_combiner.input_sample[104]`` to the scan input of
                              ``input_sample[101]`` (both modes)
top, hold FF      +56.3 ps    ``u_register_port.read_data[27]`` to ``reg_rdata[27]``
flat, setup SS    +48.3 ps    ``u_groupK/u_farrow.position_1[4]`` to
                              ``u_farrow.h2[1][15]``, inside each partition
flat, hold FF     +7.5 ps     ``u_group0/u_ramp.delay_ring[1][37]`` to
                              ``delay_ring[2][36]``, inside the partition
================= =========== ==========================================================

The flat figures equal those of the release 1.2 top, since the worst paths
lie inside the partition. Every path across the partitions' edges is shorter
than in the 32-channel top, whose groups 0, 1, 3 and 4 stand in the same
places relative to the hub's x.

Clock tree
----------

The tree is built about the midpoint of a row's two clock pins (x =
141.42 um), four buffers from the port to every partition pin, with the
north row's buffer sized (BUFx10) to within 1.0 ps of the south row. After
routing the partition pins lie at 158.1 to 163.4 ps at SS, the late tree at
368.7 to 391.3 ps (the partition's 222.4 ps inside, from its slow view, on
top of the pins' arrival) and the early port registers 30.9 to 47.5 ps
ahead of the mean arrival, against the 62.5 ps that sign-off allows (final
stage clock report). Scan chains 8 and 9 are restitched over 94 and 4
leaves, with 1,031 of 1,125 and 90 of 94 hops within a leaf.

Power and cells
---------------

.. list-table:: Power on the workload at TT, by class (``scripts/power_breakdown.py`` on the sign-off power run, mW)
   :header-rows: 1

   * - class
     - cells
     - power
   * - four partitions (their sign-off run, 18.397 mW each)
     - 4
     - 73.588
   * - clock buffers
     - 150
     - 0.917
   * - flops
     - 1,228
     - 1.440
   * - combinational logic
     - 3,842
     - 0.405
   * - hold cells
     - 1,127
     - 0.143
   * - repeaters
     - 3,563
     - 0.821
   * - total
     -
     - 77.315 (goal 80.0)

The top's own cells draw 3.73 mW, 61% of the 32-channel top's 6.1 mW, since
the register port, the epoch timer and the resets do not halve. The power
script counts the spare flops with the flops and the spare gates with the
logic.

.. list-table:: The top's own cells by class (``scripts/cell_classes.py`` on the final DEFs)
   :header-rows: 1

   * - class
     - 32-channel top, release 1.2
     - half of it
     - derivative
   * - clock buffers
     - 247
     - 124
     - 156
   * - flops
     - 1,620
     - 810
     - 1,138
   * - combinational logic
     - 5,719
     - 2,860
     - 3,341
   * - hold cells
     - 1,387
     - 694
     - 1,127
   * - repeaters
     - 7,198
     - 3,599
     - 3,563
   * - spare cells
     -
     -
     - 585
   * - total
     - 16,171
     - 8,086
     - 9,910

The top holds 9,910 cells against the planned 9,000, 10% over. The flops
(1,138 against 810 halved) and the logic do not halve, because the register
port, the epoch timer and the resets stay whole and the hub keeps its stages,
as the plan allowed. Hold cells are 433 over half, mostly the spine's step
from its early pin registers to its late mid stage and the scan hops between
the hub's leaves, and the hold stage's own repair of the routed layout
added 97 of them. The spare field has 45 modules (585 cells) where the plan
guessed 60 (780), since the top's rows are fewer. The plan's figure of 9,000
stands corrected by this table: the whole derivative holds
4 x 25,851 + 9,910 = 113,314 cells.

Spare field
-----------

The 45 modules stand at a greedy cover of every row of the floorplan within
17 um (``scripts/spare_sites.py --rows-only``), placed after the first
global placement. The spare-field report passes: 585 of 9,910 logic cells
(5.90%), every logic cell within 16.39 um of a module (reach 20 um), no
spare gate in use, the flops on chains 8 and 9 and the free-running clocks.

Surviving mutants
-----------------

Run record "Surviving mutants of release 1.5" gives the coverage (99.9% of
lines, 99.8% of branches) and the mutants (27 of 30 and 19 of 20). Two
survivors of the first draw got new tests. The four left lie in the release
1.0 logic of the partition, and no port shows them; a side-by-side run of
the RTL and each mutated netlist over the twelve runs found no difference
at the ports.

Hand-off
--------

``make handoff-16`` writes the views of the derivative's top and of the
release 1.2 partition into ``build/handoff_16/`` (GDS, DEF, netlists, LEF,
SPEF and Liberty at SS, TT and FF, SDC of both modes) and reads each back:
the GDS and layout checks find the four partitions, the timing checks pass at
every corner, and the models lie within the tolerance of the routed layouts::

    compare: channel_group PASS, largest difference 4.62 ps late (tolerance 10), 0.28 ps early (tolerance 2), 0 figures out
    compare: propagation_emulator PASS, largest difference 5.63 ps late (tolerance 10), 0.45 ps early (tolerance 2), 0 figures out

The first attempt stopped on the release 1.2 partition's clock reports,
which were older than its final database, and the second on the GDS check,
which expected eight partitions; the partition's clock checks were run again
and the count is now a setting of the hand-off.

What failed on the way
----------------------

- The first tree stage stopped with a Tcl domain error: the clock port had
  been placed 78 um west of the tree's centre, its buffer drove the trunk
  at 111.6 ps, and the split of a clock net with one load found no far half.
  The clock pin is now placed below the centre, and a net with fewer than
  two loads is not split.
- The clock report named groups 0 to 7 and met a tie cell called
  ``u_group3_3524``; it now takes the partitions by cell.
- The first sign-off failed ``electrical``: ``band_sample[15]`` at 118.9 ps
  and a hold buffer's output at 112.6 ps. The hold stage of the routed
  layout had put a BUFx2 46 um from the pin. The derivative's hold stage
  now mends the slew of the nets it changes before routing them, and the
  next layout had no slew miss.
- A ``make -n signoff`` run to check the new lanes executed the whole
  recipe, since the recipe holds ``$(MAKE)``, and started sign-off runs of
  the earlier configurations in the working tree beside the first clean
  run. Those runs emptied the working tree's sign-off folders, among them
  the release 1.2 partition's, so the derivative's first whole run failed
  ``power``, ``ir``, ``levels`` and ``goals`` on the missing partition
  report. The partition's run was made again (SIGNOFF PASS, 31 passed, its
  figures equal to the committed ones), and the derivative passed after it.
  The load also slowed the first clean run, which was then stopped with the
  session's shell; run record "make signoff from a clean checkout of release
  1.5" has the run that followed.

Not checked
-----------

The kit has no antenna rules. DRC ran on the sign-off command's sample of
windows. Power, drop and the paths through the partitions' macro pins rest
on the macros' typical-only views and are estimates. The partitions are
timed by their Liberty views in sign-off and flat only in the project's own
flat timing.

propagation_emulator placement with the partition views
=======================================================

We built the top against the placed partition's views (see
:doc:`channel_group_views`) with ``make synth-top``, ``make place-top`` and
``make check-top-floorplan``. Timing is at the slow corner with the late
derate of 1.1235, 37.5 ps of setup uncertainty and scan flops, on estimated
wires and ideal clocks. The floorplan check passed all eight of its checks.
A picture of the placed top is in ``propagation_emulator_placed.png``.

Scan
----

The floorplan stage swaps the top's 1,605 plain flops for scan flops
(``flow/propagation_emulator/scan_swap.tcl``), and global placement stitches
them after a first placement by wire length (``scan_stitch.tcl``). Chain 16
holds the 1,517 clk_core flops and chain 17 the 88 clk_reg flops. We traced
both chains on the placed database from ``scan_in`` to ``scan_out`` through
the repair buffers. In the first run chain 17 ended on
``u_register_port.u_done_sync.stage1``, because the register port's two
synchronizers stood last in the order and swapping the last two flops only
exchanged one first stage for the other. The stitch now moves the last flop
that is no first stage to the end, and the chain ends on
``u_core_ready_sync.stage2``. Every scan flop has its enable on ``scan_en``,
whose net gets a buffer tree.

What the reports showed
-----------------------

The first run missed by 135.9 ps, on the core reset's gating of the band
outputs, with a gate of that gating placed in the channel north of the hub.
After a change to the partition's RTL and the new end of chain 17, a run
of the same flow missed by 37.8 ps instead, so single runs are a poor guide here and we compared each
change over three placement seeds. The lines of ``paths.rpt`` that decided,
from the run before the fixes and from the one with the hub grown:

::

   slack cells buffers logic_ps buffer_ps  wire_ps  dist_um  startpoint -> endpoint
   -37.8    34      11    783.3    345.5     30.1    121.9  u_band_combiner.input_mask[16]$_DFF_P_/QN -> u_band_combiner.tree_sum[1][1][16]$_DFF_P_/D
   -12.5    24      22     70.7    641.1     93.9    531.6  rst_core_n -> u_group5/cfg_req
   -93.6    26      24     74.1    727.8     85.5    460.6  rst_core_n -> u_group5/cfg_req

Three causes stood out.

* The top flow had no timing repair. Timing-driven placement and
  ``repair_design`` left chains of small buffers on the long nets, and the
  paths from the reset pin to the groups' ``cfg_req`` spent over 1.4 ps a
  micron in them, with 22 buffers among 24 cells.
* The hub region held only the band combiner's registers, 952 of its 5,455
  cells, because synthesis keeps the module's name on registers alone. The
  adder trees fell into the channel south of the hub.
* ``scan_en``, which the flow frees for its buffer tree, was timed at the core
  clock into the partitions' own ``scan_en`` pins, whose views ask for some
  520 ps inside. It missed by 38.6 ps to group 5, on a path that is constant in
  both sign-off modes.

Fixes
-----

``detail.tcl`` now runs ``repair_timing -setup`` after ``repair_design`` and
``repair_design`` once more behind it. Timing repair took out 1,216 buffers,
put in 527 and resized 4,577 cells, but left 106 slew misses on nets that are
not timed, the scan enable tree among them, which the second ``repair_design``
clears. The floorplan adds every gate whose loads are all in the hub or are
band outputs to the hub region. The flow's ``scan_en`` has no input delay.

A region that held the core reset synchronizer at the junction of channels
south-west of the hub was tried as well. It moved the worst path but not its
slack (-52.9 ps without timing repair, +112.4 ps with it), and was dropped.

=========================================== ======================= ======== =========== ====== ==========
flow                                        WNS ps, seeds 1, 2, 3   TNS ps   slew misses cells  area um2
=========================================== ======================= ======== =========== ====== ==========
before the fixes                            -37.8, -11.0, -23.3     -117.8   0           14,663 1,885
hub grown, scan_en untimed                  -93.6, -82.0, -14.3     -127.1   0           14,592 1,855
and timing repair                           158.3                   0        106         13,737 1,804
and repair_design behind it (final)         158.3, 150.3, 125.5     0        0           13,872 1,816
final without the hub growth                126.5, 136.5, 162.1     0        0           14,202 1,830
=========================================== ======================= ======== =========== ====== ==========

TNS and the cell figures are those of seed 1, the flow's default. Timing
repair decides. The hub growth is within the spread of the seeds on slack,
but it keeps the hub's logic where the floorplan means it and saves about 2%
of cells and area.

After the fixes
---------------

The worst paths of the final flow, from ``build/propagation_emulator/reports/paths.rpt``:

::

   slack cells buffers logic_ps buffer_ps  wire_ps  dist_um  startpoint -> endpoint
   158.3    29       6    805.1    152.6      6.4     62.4  u_band_combiner.input_sample[194]$_DFF_P_/QN -> u_band_combiner.tree_sum[1][0][18]$_DFF_P_/D
   161.4    13      11     52.9    292.1     13.3    108.9  u_core_reset.stage[2]$_DFF_PN0_/QN -> band_sample[30]
   218.2    17      15     68.0    394.4     89.5    460.6  rst_core_n -> u_group5/cfg_req

The worst is now logic depth, the mask and three adders of the hub's tree in
one stage, and next the core reset's wires across the die, to the east pins
and to every group. With the partition's first routed slow view in place of
the placed one, the same flow met by 145.3 ps in a scratch run.

Not checked
-----------

Hold reads -3.9 ps at the slow corner with ideal clocks, at the lane pin
registers, whose inputs have no minimum delay. It is left to hold repair
behind the top's clock tree, which does not exist yet. The fast and typical
corners and the shift mode were not timed at the top, sign-off was not run,
and the top's placed netlist was not checked for equivalence, although timing
repair rebuilds some logic. The top holds 6,664 buffers, 48% of its cells,
5,656 of them from timing-driven placement.

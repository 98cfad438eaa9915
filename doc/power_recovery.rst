Power and area recovery in the partition, release 1.2
======================================================

Release 1.2 takes power and cells out of ``channel_group`` without touching
its abstract, so that the routed release 1.1 top keeps its layout and takes
the new partition in all eight slots. This page is the plan of that work. The
figures it starts from are those of the release 1.0 partition's sign-off
power run, and the run record "Release 1.2: partition power recovery" holds
the measured breakdown by unit and by class that every change below cites.

Starting point
--------------

Power is measured as in release 1.0: the testbench's workload run on the
final netlist with extracted parasitics, at TT, over the same window
(56,033.75 ns), with the sign-off power settings of release 1.0 and the
macros' fixed adders of the partition limits (1.5 mW a register file, 0.8 mW
the record memory).

.. list-table:: Release 1.0 partition power at TT on the workload
   :header-rows: 1

   * - class
     - cells
     - mW
   * - macros (view energy, fixed adders apart)
     - 3
     - 10.94
   * - macros' fixed adders
     -
     - 3.80
   * - flops
     - 4,359
     - 4.51
   * - combinational logic
     - 18,531
     - 2.44
   * - clock buffers
     - 196
     - 1.41
   * - repeaters from timing-driven placement
     - 3,272
     - 0.66
   * - hold cells
     - 971
     - 0.11
   * - port buffers and clock gates
     - 157
     - 0.03
   * - total (macros apart in the count)
     - 27,486
     - 23.90

Two facts set the plan. First, 14.7 mW of the 23.9 are the three macros,
and the part that depends on the design, 10.9 mW, is the energy that the
macro views charge on every rising and falling edge of each clock pin,
whatever the enables do. Each register file's write clock toggles on every
cycle while its write enable is high on 24% of them, and the record memory
runs on the ungated core clock while its access enable is high on 0.16% of
the cycles. Second, 3,272 of the 4,553 cells that the layout adds to the
synthesized netlist are repeaters that the timing-driven placement put in
during its early repair pass, when the placement was still rough (overflow
0.35) and its wire estimates long. The same placement ended with 83 ps of
setup slack.

Targets
-------

The partition's power on the workload is at most 21.5 mW, 10% under release
1.0, and its final layout holds at most 26,000 logic cells, the count of the
design specification's section "Size" (sign-off's ``placed_cells``: taps,
fillers and macros left out). Both are goals of the 1.2 partition's
sign-off configuration, beside its frozen abstract.

Changes
-------

P1, macro clock gates (RTL)
   Each register file's write clock gets its own clock gate, enabled by that
   file's write enable, and the record memory's clock gets one enabled by its
   access enable. Each gate's test enable is ``scan_en``, as for the RTL's
   other gates. The memories' models do nothing on an edge without their
   enable, and the read clocks stay on the datapath clock, so the function
   at the ports is unchanged. Expected: about 3.2 mW on the register files
   (three quarters of their write-clock energy) and 2.1 mW on the record
   memory.

P2, macro clock placement
   Each new gate stands beside its macro's clock pin and is driven from the
   net that feeds the nearest leaf buffer, as the release 1.0 buffers that
   hang the macros on the register tree are. The read clocks keep those
   buffers, so a register file's gate is a second load on its feed, and the
   tree stage sizes each feed's driver with the gates counted. The gate is
   the 8x LVT cell, the smallest whose edge into a 25 fF macro clock pin
   stays under the 60 ps clock transition at SS. It arrives some 6 ps before
   the release buffer did, which gives the memories' write inputs hold (they
   need 55 ps at every corner) and costs them setup that they have in plenty.

P3, repeaters of the timing-driven placement
   The timing-driven placement keeps none of its own repairs. In release 1.0
   its early pass buffered from the wire estimates of an unfinished placement
   and left 3,272 repeaters. Repair of the finished placement, after the
   tree and at global route stays as in release 1.0 and adds what timing
   needs. The saving is judged after the tree and at global route, in
   repeaters, hold cells and setup, and is at most the repeaters' 0.66 mW.

P4, threshold and size recovery
   At the first global route, ahead of the repairs, cells off the critical
   paths move to smaller sizes and to the RVT flavour, whose internal energy
   is 16 to 26% below LVT in the kit's TT views, keeping 10 ps of setup in
   hand. Flops, clock buffers, clock gates and the cells between the ports
   and their registers keep their cells, so the tree's latency and the port
   timing of the abstract move as little as the new placement lets them.
   Hold cells are held as they are during recovery, since a smaller one
   loses more hold than the paths have, and setup and hold are repaired
   after it with the release margins.

The saving of P1 is what the macros' typical-only views charge for idle
clock edges, so it stands as an estimate, as every macro figure of the
partition does. The breakdown gives the view energy, the fixed adders and
the power of the cells in rows of their own, before and after, and the cell
power gets a goal of its own.

The clock tree is built with the release 1.0 settings (skew bound 40 ps,
leaf slew aimed at the 60 ps clock transition). Its latency at SS was 212 ps,
and the top's tree was balanced to it, so a tree with other levels would move
every path across the partition's pins. The hold margin of 5 ps after the
tree and at global route stays as in release 1.0.

What stays
----------

The floorplan script of release 1.0 builds the outline, the macro places,
the taps and the pins, so ports, pin shapes, pin order and outline are those
of release 1.0, and the sign-off frozen check holds them against the release
1.0 final layout. The netlist is synthesized from the changed RTL with the
release synthesis script, so registers keep their names and the frozen check
of logic, which allows only sizes and buffers to differ, is left out with P1
as its reason. The equivalence checks compare the new netlist with the new
RTL.

The partition's timing views are written from the routed layout, one corner
in each session, from constraints without the port driver, and are compared
pin by pin with those of release 1.0 at every corner. The top is signed off
on the release 1.1 layout with these views in all eight slots, and timed flat
with the 1.2 partition's netlist and parasitics in every slot, since its hold
at the partitions' pins is as small as 3.7 ps. If a path across the
partition's pins then fails, the top gets a scripted ECO with a configuration
of its own.

The project's own checks run on the 1.2 partition and on the top with it in
every slot: scan shift through every chain at both levels, the four-state
reset check of the top's RTL, flat timing in both modes at SS, TT and FF,
clock transition at every tree pin and the trunk layers, the SLVT share, the
floorplan targets (the starting utilization of the 1.2 cells is reported
against the released outline, not re-targeted) and the drop split. The
memory wrappers of the two releases are compared at their ports by a
lockstep random simulation and proved equal there, and the testbench's workload checks the
function of the whole partition.

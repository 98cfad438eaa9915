Release 1.3: 900 MHz speed grade
================================

Release 1.3 lays both levels out again with the core clock at 900 MHz
(1.111 ns, 225 MS/s a channel), with the function, the latency in cycles and
the footprint of release 1.2 (plan: "900 MHz speed grade, release 1.3"). The
grade has its own configurations, ``channel_group_900`` and
``propagation_emulator_900``, its own constraints in
``constraints/speed_900``, and its own sources: a copy of the RTL, model and
testbench with the patches of releases 1.1 and 1.2 and two of the grade, the
configuration slave's early decode (``speed_900/timing.patch``) and the band
timing run's planner (``speed_900/bench_period.patch``). The 800 MHz
releases and their files are unchanged.

Both configurations gave SIGNOFF PASS with ``--record`` in ``make signoff``
from a clean checkout of commit 258cf6d, beside the locked limits (run
record "make signoff from a clean checkout of release 1.3"): the partition
with 30 passed, setup +23.0 ps at SS, hold +9.2 ps at FF and 20.06 mW
against the goal of 23.9 mW, and the top with 31 passed, setup +87.6 ps,
hold +7.3 ps and 167.1 mW against 197.4 mW. The channel rate is 225 MS/s and
the latency 33 cycles with two allpass sections. Final DEFs: partition
sha256 94c60bf4, top 5513121f; pictures at the end.

Placement study
---------------

The release 1.2 partition's netlist (synthesized for 1.25 ns) and the
release 1.1 top's netlist were placed on their floorplans with the grade's
constraints, and ``scripts/path_classes.tcl`` sorted every setup endpoint
within 100 ps of failing at SS into classes by the unit of its start and end
(``make study-900``). The top's study runs with ideal clocks, so it leaves
out the offset of its register trees from the partitions' insertion delay,
which its tree stage sets; its classes after the tree come from the top's
own sign-off paths below.

.. list-table:: Classes at placement, 1.111 ns, wires from the placement
   :header-rows: 1

   * - class (start to end)
     - study: endpoints, failing, worst, cells
     - synthesis at 1.111 ns alone
     - grade (early decode and synthesis)
   * - ``cfg_addr`` / ``cfg_req`` to ``u_config``
     - 108, 16, -19.5 ps, 13
     - 99, 0, +11.5 ps, 10
     - 17, 0, +90.6 ps, 9 (from ``cfg_req``)
   * - ``in_epoch`` to ``u_delay``
     - 11, 0, +44.9 ps, 22
     - 1, 0, +99.9 ps, 21
     - none within 100 ps
   * - ``u_config`` to ``cfg_rdata`` / ``cfg_ack``
     - 33, 0, +89.7 ps, 2
     - 33, 0, +45.8 ps, 2
     - 33, 0, +69.3 ps, 2
   * - ``u_output`` to ``out_valid``
     - none
     - 1, 0, +91.1 ps, 5
     - none
   * - top: spine strobe copies to ``u_groupN/in_epoch``
     - 2, 0, +90.6 ps, 3
     -
     - none within 100 ps
   * - top: band combiner mask to adder tree
     - 1, 0, +98.5 ps, 27
     -
     - 1, 0, +98.9 ps, 27
   * - top: core reset synchronizer to ``band_sample``
     - 1, 0, +99.4 ps, 13
     -
     - 12, 0, +84.1 ps, 12

The partition's classes after synthesis alone come from a placement of the
same sources without the early decode, synthesized at 1.111 ns; the other two
columns from the study and the grade's own placement. The partition's
budgets differ between the columns (the study ran with the 800 MHz
figures, the other two with the grade's, section "Port budgets").

What changed, at which cause
----------------------------

Each change names the class or the check it attacks, with its figures before
and after.

1. **Configuration bus to the record registers** (worst class, and the worst
   path of releases 1.0 and 1.2). The top's register port captures an access
   one cycle and raises the group's request the next, and takes no new
   access before the acknowledge, so the bus's write flag and address stand
   a cycle ahead of ``cfg_req``. The configuration slave now registers the
   write flag, the offset and its decode a cycle ahead, and the request
   meets registers alone; the answer still comes in the cycle after the
   request. At placement the class went from -19.5 ps (13 cells) to +90.6 ps
   (9 cells); synthesis at the new period alone reached +11.5 ps. In
   release 1.2 this class lost 86 ps from placement to sign-off to a hold
   cell on the path and an early capture clock, so +11.5 ps would not have
   held. The register port's part is proved formally (``make
   prove-bus-protocol``), and the fault ``sg_request_with_capture`` (the
   request raised with the capture) fails the testbench. An assertion in the
   slave came first and failed the gate-level runs of the top with one seed:
   those start from random register states, and it fired at the first clock
   edge, before the reset had reached the partition. It was taken out, which
   left the synthesized netlists byte for byte as they were.
2. **Synthesis at 1.111 ns**: the synthesis script aims at 80% of the
   constraints' clock, now 889 ps. The ``in_epoch`` class (22 cells) went
   from +44.9 ps to beyond 100 ps at placement.
3. **Clock transition in the partition** (review row T1). The first grade
   layout met setup (+20.6 ps in the flow) but 14 register clock pins
   reached 62.0 ps against the 60 ps limit after routing, where release 1.2
   had none: a leaf's 33 sinks lay on both sides of the record memory, and
   its leaf net, held below M5, was routed 102 um round it. The tree now
   holds the sink slew under 60 ps and each leaf within 20 um (the
   grade's layout hooks), and a clock net still within 10% of the limit
   after the tree gets a stronger driver or, on a BUFx24 already, is split
   with a copy of its driver. A later netlist put both register files'
   clock buffers and write gates on one net with 14 leaf buffers (72 ps on a
   BUFx24); the split took 9 of its loads. Misses: 14, then 0.
4. **Port budgets of the partition**, derived again from the routed 900 MHz
   top (``scripts/port_budgets.tcl``, flat across the hierarchy at SS, from
   the mean arrival at each group's registers as sign-off counts it). See
   the table below.
5. **Hub clock leaves at the top.** Cells outside the hub's region are kept
   out of it, so the tree's leaf buffers of the hub's registers were
   legalized into the channel above it, up to 46 um from their registers:
   83.1 ps at a register clock pin after the tree and 62.0 ps after routing.
   A leaf buffer whose registers all belong to the hub now joins the hub's
   region and moves to the middle of its registers (33 joined, 29 moved):
   37.2 ps worst after routing.
6. **Port register skew at the top.** The early branch aimed 40 ps ahead of
   the mean arrival, as at 800 MHz, and two port registers stood 58.1 ps
   ahead at sign-off against the 55.5 ps (5% of the period) allowed. The
   aim is now 30 ps: the port registers stand 28.5 to 37.7 ps ahead.
7. **Top pins.** A new pin placement moved 384 of the 453 signal pins along
   their edges (``frozen`` failed on pins and pin order). The grade's
   floorplan copies the release 1.0 top's pin shapes, as the partition
   already does: ``frozen`` passes on ports, pins, pin order and outline.
8. **Band timing run.** The release 1.1 run that times a register access
   against a saturated instant planned its accesses on a grid of 8 core
   cycles to a ``clk_reg`` period. At 1.111 ns a ``clk_reg`` period is
   9.0009 core cycles, so the run failed at 1.111 ns on its own plan
   ("requested in cycle 21873 for 21874, executed in 21882 for 21883") in
   the bench, gate-level and mutant checks. The run now plans from the
   measured clock edges and passes at 1.111 ns and 1.25 ns with the same
   offsets and checks.
9. **Reset sweep** (review row T4). The locked testbench steps its reset
   sweep by 1.25 ns, which at 1.111 ns skips core cycles 17 and 26 of a
   register transfer. An extra bench of both configurations
   (``tb/reset_sweep_tb.sv`` in the grade's sources, made from the testbench
   by ``speed_900/reset_sweep.patch``) steps it by the run's core period over
   21 points; the coverage and mutant checks run it.
10. **Hold at the top.** The first full run of the top missed hold by
    2.3 ps at FF on group 0's scan input, nearest the port, in both modes;
    the global route's repair had held it at 10 ps on its own estimate. A
    stage after the slew ECO extracts the routed top and repairs hold again
    at both corners with the same 10 ps margin, moving only its new cells
    and routing only their nets: 92 cells, hold 9.03 ps before and 10.30 ps
    after in the flow's extraction, +7.3 ps at sign-off.

Port budgets
------------

.. list-table:: Partition budgets and the top's own figures at SS (ps)
   :header-rows: 1

   * - ports
     - 800 MHz budget
     - 900 MHz budget
     - first 900 MHz top
     - final 900 MHz top
   * - ``in_valid``, ``in_slot``, ``in_sample`` (in)
     - 650
     - 600
     - 552.9 (group 7)
     - 556.5 (group 7)
   * - ``in_epoch`` (in)
     - 250
     - 250
     - 243.7
     - 204.8
   * - ``rst_n`` (in)
     - 450
     - 450
     - 388.9
     - 374.7 (group 5)
   * - ``cfg_*`` (in)
     - 650
     - 650
     - 632.6 (group 3)
     - 622.3 (group 7)
   * - ``out_*`` (out)
     - 600
     - 725
     - 687.6 (group 7)
     - 523.8 (group 7)
   * - ``cfg_ack``, ``cfg_rdata`` (out)
     - 850
     - 875
     - 849.1 (group 7)
     - 777.2 (group 7)

The first column of figures comes from the first 900 MHz top, built against
the partition's first layout with the 800 MHz budgets; the budgets were set
from it with 6 to 44 ps to spare, and the partition and top laid out again.
A budget of 900 ps behind ``cfg_ack`` was tried first and left the partition
16 ps after routing, against 23 ps with 875. Measured the same way on the
release 1.0 top, the script gives 621, 390, 653, 641 and 817 ps where the
specification quotes 607, 416, 611, 533 and 804 ps (a different group in
three classes); those figures came from an earlier layout of that top, which
was laid out again at the closure at fixed outlines.

Results against release 1.2
---------------------------

.. list-table:: Sign-off figures (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - ``channel_group_lp1``
     - ``channel_group_900``
     - ``propagation_emulator_lp1``
     - ``propagation_emulator_900``
   * - clock
     - 1.25 ns
     - 1.111 ns
     - 1.25 ns
     - 1.111 ns
   * - setup, SS, ``func``
     - +40.2 ps
     - +23.0 ps
     - +79.5 ps
     - +87.6 ps
   * - hold, FF, ``func``
     - +7.1 ps
     - +9.2 ps
     - +9.3 ps
     - +7.3 ps
   * - power on the workload, TT (goal)
     - 18.40 mW
     - 20.06 mW (23.9)
     - 153.3 mW
     - 167.1 mW (197.4)
   * - static drop, worst rail (share)
     - 0.40%
     - 0.38% (0.9%)
     - 0.66%
     - 0.66% (2.0%)
   * - placed cells
     - 25,851
     - 25,930
     - 16,171
     - 16,323
   * - SLVT share (``make slvt-share``)
     - 2.54%
     - 3.17%
     - 0.04%
     - 0.37%
   * - channel rate, latency
     - 200 MS/s, 33
     - 225 MS/s, 33
     - 200 MS/s, 33
     - 225 MS/s, 33

The partition's power rose by 1.66 mW, 9% against the 12.5% of the clock:
flops +0.51 mW, macros +0.64 mW (their view energy follows the edges), clock
buffers +0.20 mW, combinational logic +0.15 mW, repeaters +0.14 mW and hold
cells +0.03 mW, while leakage stayed at 0.42 mW. The top's 167.1 mW are
eight partitions at 20.06 mW and 6.64 mW of its own (6.13 mW in release
1.2).

.. list-table:: Partition cells and power by class (``make power-breakdown-900``, mW)
   :header-rows: 1

   * - class
     - cells, 1.2
     - cells, 900 MHz
     - power, 1.2
     - power, 900 MHz
   * - clock buffers
     - 191
     - 268
     - 1.393
     - 1.590
   * - clock gates
     - 20
     - 20
     - 0.014
     - 0.017
   * - flops
     - 4,359
     - 4,371
     - 4.560
     - 5.071
   * - combinational logic
     - 18,713
     - 18,408
     - 2.411
     - 2.558
   * - hold cells
     - 925
     - 1,157
     - 0.096
     - 0.122
   * - repeaters
     - 1,643
     - 1,706
     - 0.474
     - 0.609
   * - macros, view energy
     - 3
     - 3
     - 5.649
     - 6.292
   * - macros' fixed adders
     -
     -
     - 3.800
     - 3.800
   * - total
     - 25,851
     - 25,930
     - 18.397
     - 20.059

.. list-table:: Top cells by class, its own cells without the partitions (final DEFs, classes by cell and name as in the breakdown script)
   :header-rows: 1

   * - class
     - 1.2 (release 1.1 layout)
     - 900 MHz
   * - clock buffers
     - 247
     - 205
   * - flops
     - 1,620
     - 1,620
   * - combinational logic
     - 5,719
     - 5,637
   * - hold cells
     - 1,369
     - 1,612
   * - repeaters
     - 7,216
     - 7,249
   * - total
     - 16,171
     - 16,323

The top's hold cells grew by 243, 92 of them from the hold ECO; its SLVT
cells from 6 to 60.

.. list-table:: Partition power by unit (mW)
   :header-rows: 1

   * - unit
     - 1.2
     - 900 MHz
   * - group input
     - 0.080
     - 0.080
   * - delay buffers (with the register files)
     - 10.048
     - 10.926
   * - Farrow interpolators
     - 1.641
     - 1.842
   * - allpass sections
     - 1.996
     - 2.174
   * - carrier rotators
     - 1.109
     - 1.190
   * - parameter ramps
     - 1.951
     - 2.170
   * - record queue (with the record memory)
     - 1.090
     - 1.109
   * - configuration
     - 0.178
     - 0.214
   * - group output
     - 0.101
     - 0.111
   * - partition top and clock trunk
     - 0.202
     - 0.242

Worst paths
-----------

.. list-table:: Worst setup and hold paths, sign-off runs and flat timing
   :header-rows: 1

   * - level, check
     - slack
     - path
   * - partition, setup SS
     - +23.0 ps
     - ``cfg_req`` to ``u_config.record_high[12]``, the request meeting the
       registered decode, with the 650 ps budget
   * - partition, hold FF
     - +9.2 ps
     - ``u_rotator.real_upper[17]`` to ``real_upper[18]``
   * - top, setup SS
     - +87.6 ps
     - ``u_band_combiner.input_mask[17]`` to ``tree_sum[2][0][17]``, the
       hub's mask into its adder tree (review row T2)
   * - top, hold FF
     - +7.3 ps
     - ``scan_in[0]`` to group 0's scan input, after the hold ECO
   * - flat, setup SS
     - +25.5 ps
     - group 0, ``g_allpass[0].u_section.coefficient_1[9]`` to ``upper[1][20]``
   * - flat, hold FF
     - +9.5 ps
     - group 0, ``u_rotator.real_upper[17]`` to ``real_upper[18]``

The top timed with the specification's absolute west and east budgets
(500, 680 and 625 ps) in place of the grade's shares (``make
absolute-budgets-900``, review row T6) gives +25.5 ps of setup and +29.8 ps of hold at SS, the same worst paths as with the grade's budgets, inside group 0, so the block also meets the 800 MHz absolute budgets.

.. image:: channel_group_900.png
   :width: 500

.. image:: propagation_emulator_900.png
   :width: 600

The 900 MHz partition and top, routed (``make picture-900``).

Own checks, hand-off and CI
---------------------------

``make own-checks-900`` passed every check on the grade's final layouts:
scan shift through all 18 chains of the top and both of the partition, the
four-state reset check (30 passed), flat timing in both modes at SS, FF and
TT (setup +25.5 ps at SS, hold +9.5 ps at FF), the SLVT share (3.17% and
0.37%, 2.97% for the whole design), the drop split (0.380% and 0.660%, 1.04%
together), the floorplan targets (partition starting utilization 0.5408,
channels and slots at the top), the clock trunk layers, clock transition at
every corner in both modes (worst 50.6 ps in the partition and 51.0 ps at
the top, at SS) and the proof of the register port's bus. ``make
handoff-900`` wrote the grade's views and read them back; the models agree
with the routed layouts within 4.35 ps late and 0.28 ps early in the
partition and 7.46 ps late and 0.47 ps early at the top. The CI script, with
the 900 MHz configurations' source, testbench, coverage and mutant checks
and the lock check, took 14 min 19 s in a fresh clone with an empty home
folder, at commit 258cf6d; with all seven configurations in full it had
taken 24 minutes.

Failed on the way
-----------------

- The first partition layout missed the clock transition (item 3), and the
  next two netlists overloaded one tree net (72 ps on a BUFx24) until nets
  were split.
- A budget of 900 ps behind ``cfg_ack`` left the partition 16 ps after
  routing, with about 1,800 cells more than the 875 ps budget gives.
- The first 900 MHz top failed ``frozen`` on its pins, the band timing run,
  the port register skew (58.1 ps) and hold by 2.3 ps at FF (items 5 to 8
  and the hold ECO).
- The slave's assertion fired at the first clock edge of one gate-level
  seed (item 1) and was taken out.
- One sign-off run of the top failed ``levels`` alone, because the
  partition's report predated the assertion's removal from the sources; the
  runs of ``make signoff`` below are in order.

Not checked here
----------------

DRC ran on the sign-off sample of windows, and no whole-die DRC result
exists. LVS traces metal to pins only, and macro power and every path
through a macro pin rest on typical-only views. The surviving mutants of
both runs (partition 8, 22, 91, 98, 108; top 8, 21, 24, 100, 107) lie in
logic of release 1.0 and were not analysed one by one here; none lies in
the grade's decode. Run record "Surviving mutants of release 1.3" traced
them later, and no port sequence within the specification shows any of
them. The early decode's safety rests on the register port's
proof and on the testbench; the partition alone, driven by another master,
would need the same rule.

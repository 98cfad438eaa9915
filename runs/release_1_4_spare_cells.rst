Release 1.4: spare cells and a metal-only ECO of the 900 MHz grade
==================================================================

Release 1.4 lays the 900 MHz grade out again with a field of spare cells at
both levels, ``channel_group_900_spare`` and ``propagation_emulator_900_spare``
(the spare partition in all eight slots), and then makes its first
metal-only change on the spare top, ``propagation_emulator_900_metal_eco``:
``ID[3:0]`` reads 3 where both grades read 2 (plan: "Spare cells and the
first metal change, release 1.4"). The three configurations include the
locked 900 MHz limits unchanged and keep the goals of release 1.3. Release
1.3 and the 800 MHz releases are unchanged.

All three gave SIGNOFF PASS with ``--record`` on the layouts of commit
7040058, beside the locked limits: the spare partition with 30 passed
(setup +29.6 ps at SS, hold +7.8 ps at FF, 20.33 mW against 23.9 mW), the
spare top with 31 passed (+82.5 ps, +10.6 ps, 170.03 mW against 197.4 mW),
and the metal change with 31 passed (the same timing and power, ``frozen``
15 of 15 with ``base_layers`` and every layer from V4 up, no cell added,
removed, moved or resized, 12 nets rerouted, six faults caught, among them
the ID bit left at its old value). Channel rate 225 MS/s and latency
33 cycles at all three.

The field
---------

A module is 13 cells: two NAND2, two NOR2, two inverters, a buffer, an
AOI22, an OAI22, an XOR2, two scan flops and the tie cell that holds every
input low. Its sites come from a greedy cover of the routed release 1.3
layout (``make sp-sites``): in the partition its logic cells within 16 um,
at the top its cells and every row within 17 um. The modules enter after the
first global placement, ahead of scan stitching, and stay FIRM.

.. list-table:: Spare-field report on the final DEFs (``make spare-field``, ``make spare-field-eco``)
   :header-rows: 1

   * - figure
     - ``channel_group_900_spare``
     - ``propagation_emulator_900_spare``
     - ``propagation_emulator_900_metal_eco``
   * - modules
     - 25
     - 111
     - 111
   * - NAND2, NOR2, inverters
     - 50, 50, 50
     - 222, 222, 222
     - 222, 222, 222
   * - buffers, AOI22, OAI22, XOR2
     - 25 of each
     - 111 of each
     - 111 of each
   * - scan flops, tie cells
     - 50, 25
     - 222, 111
     - 222, 111
   * - spare cells, share of logic cells
     - 325 of 28,248 (1.15%)
     - 1,443 of 18,075 (7.98%)
     - 1,443 of 18,075 (7.98%)
   * - worst distance to a module (limit 20 um)
     - 17.72 um
     - 15.90 um
     - 15.90 um
   * - spare gates in use
     - 0
     - 0
     - 5 (module 043)

Over the whole die the spare cells are 8 x 325 + 1,443 = 4,043 of 244,059
logic cells, 1.66%. The top's share is high because its own logic runs along
the 10 um channels between the partitions, where one module covers about
30 um of channel.

The spare base against release 1.3
----------------------------------

.. list-table:: Sign-off figures (reports of the recorded runs) and own checks
   :header-rows: 1

   * - figure
     - ``channel_group_900``
     - ``channel_group_900_spare``
     - ``propagation_emulator_900``
     - ``propagation_emulator_900_spare``
   * - setup, SS, ``func``
     - +23.0 ps
     - +29.6 ps
     - +87.6 ps
     - +82.5 ps
   * - hold, FF, ``func``
     - +9.2 ps
     - +7.8 ps
     - +7.3 ps
     - +10.6 ps
   * - hold, SS, ``shift``
     - +29.4 ps
     - +22.1 ps
     - not recorded
     - +31.3 ps
   * - power on the workload, TT (goal 23.9 and 197.4 mW)
     - 20.06 mW
     - 20.33 mW
     - 167.1 mW
     - 170.03 mW
   * - clock power
     - 1.607 mW
     - 1.712 mW
     - not recorded
     - 1.921 mW (top's own)
   * - static drop, worst rail
     - 0.38%
     - 0.31%
     - 0.66%
     - 0.68%
   * - placed cells
     - 25,930
     - 28,248
     - 16,323
     - 18,075
   * - cell area
     - 4,032.0 um2
     - 4,168.2 um2
     - 2,038.7 um2
     - 2,261.5 um2
   * - SLVT share (``make slvt-share``)
     - 3.17%
     - 1.31%
     - 0.37%
     - 1.34%
   * - scan chains
     - 2,186 and 2,185
     - 2,211 and 2,210
     - ``clk_core`` 1,523, ``clk_reg`` 88
     - ``clk_core`` 1,743, ``clk_reg`` 90

The spare cells themselves draw 0.057 mW in the partition (their flops'
clock pins and the leakage), and the partition's power rose by 0.27 mW, most
of it in the repeaters (+0.28 mW) and the clock buffers (+0.11 mW). The
cause of the extra cells is timing repair after the tree: the spare
partition started it at 13.0 ps of setup slack on the ``cfg_rdata`` outputs,
where release 1.3 started at 35.5 ps, and repair inserted 2,498 buffers and
resized 10,521 cells to reach 27 ps (review row P10). Setup ended 6.6 ps
better and hold 1.4 ps worse. The top's eight partitions draw
8 x 20.33 mW, and its own cells 7.39 mW (6.64 mW in release 1.3).

.. list-table:: Partition cells and power by class (``scripts/power_breakdown.py`` on the sign-off power runs, mW)
   :header-rows: 1

   * - class
     - cells, 1.3
     - cells, spare
     - power, 1.3
     - power, spare
   * - clock buffers
     - 268
     - 281
     - 1.590
     - 1.696
   * - clock gates
     - 20
     - 20
     - 0.017
     - 0.016
   * - flops (50 spare in the base)
     - 4,371
     - 4,421
     - 5.071
     - 5.032
   * - combinational logic (275 spare gates and ties in the base)
     - 18,408
     - 18,651
     - 2.558
     - 2.493
   * - hold cells
     - 1,157
     - 1,061
     - 0.122
     - 0.117
   * - repeaters
     - 1,706
     - 3,814
     - 0.609
     - 0.884
   * - macros, view energy and fixed adders
     - 3
     - 3
     - 10.092
     - 10.092
   * - total
     - 25,930
     - 28,248
     - 20.059
     - 20.330

.. list-table:: Top cells by class, its own cells (final DEFs; clock buffers by name, the rest as in the breakdown script)
   :header-rows: 1

   * - class
     - 1.3
     - spare base
   * - clock buffers
     - 205
     - 248
   * - flops
     - 1,620
     - 1,620
   * - combinational logic
     - 5,637
     - 5,563
   * - hold cells
     - 1,631
     - 1,613
   * - repeaters
     - 7,230
     - 7,588
   * - spare cells
     -
     - 1,443
   * - total
     - 16,323
     - 18,075

The top's tree grew by 43 clock buffers for the 222 spare flops, two of
them the copies of a split net, and two tree nets got stronger drivers
(review row P2).

The metal change
----------------

The ID is a constant of the register port's read multiplexer, so the
netlist holds no gate for its bit 0, and the change adds the product term
that the constant 1 gives to the next state of ``core_rdata[0]``
(``clk_core``), built from five gates of module 043, 5.1 um from the
register (``flow/propagation_emulator_900_metal_eco/change.tcl``):

.. code-block:: text

   a = NAND2(~access_offset[0], ~access_offset[1])   spare_043_nand2_0
   b = NAND2(~access_write, top_select)              spare_043_nand2_1
   k = NOR2(a, b)                                    spare_043_nor2_0
   y = AOI22(finish, k, d_old, d_old)                spare_043_aoi22_0
   d = INV(y)                                        spare_043_inv_0

The signals come from the copies nearest the module whose wiring stays below
M5: ``_00041_`` and ``_00042_`` (the offset registers' QN, 8.5 and 12.8 um
away), ``_01595_`` (``access_write`` QN, 7.7 um), ``net6061`` (a repair
buffer's copy of ``top_select``, 1.0 um) and ``net6299`` (a copy of
``finish``, 0.9 um). Twelve nets lost their wires: those five, the old next
state ``_06991_``, the module's tie net and the five new nets. A scratch
session read from the change's DEF held the other 17,807 nets as special
wiring and routed the twelve on M2 to M4 (``route.tcl``): 71 um of wire,
138 vias, no violation in the router's check. Their wiring went back into
the change's DEF (``splice.py``), which the final stage read, extracted and
streamed.

.. list-table:: The metal change against the spare top (sign-off ``frozen`` and ``goals``)
   :header-rows: 1

   * - item
     - result
   * - ``base_layers`` (cells, places, fill)
     - 0 changes
   * - ports, pins, pin order, outline
     - 0 changes
   * - V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes on each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 12
   * - masks changed
     - M1 to M4 and V1 to V3: the twelve nets' wiring, 14 um on M2, 22 um
       on M3 and 35 um on M4, with 51 V1, 52 V2 and 35 V3 vias and their
       landings on the M1 pins; V0 and every layer from V4 up unchanged
   * - ``equiv`` against the ID patch's synthesis
     - 6 of 6 passed
   * - faults
     - 6 of 6 caught; ``eco_id_bit_old`` by the workload run ("ID
       register 0x50454d22")

The change's wires lie within x 174.6 to 181.7 um and y 91.3 to 95.3 um.
Sign-off's DRC draw of the change's run took windows 10 (x 165.9 to
178.8 um, y 86.2 to 96.9 um) and 11 (x 174.6 to 188.8 um, same rows), which
cover that box, and passed; the windows were read from their GDS clips.

The path through the change is long enough: at SS ``u_group7``'s
acknowledge reaches ``core_rdata[0]/D`` through ``finish``, the AOI22 and
the inverter with +213.1 ps of setup, and at FF the register's own loop
through the AOI22 holds by +43.2 ps (the router's timer on the final
database and its extraction). ``read_data`` takes ``core_rdata`` across to
``clk_reg`` as before, and ``crossings`` passes.

Worst paths
-----------

.. list-table:: Worst setup and hold paths, sign-off runs and flat timing (``make own-checks-spare``)
   :header-rows: 1

   * - level, check
     - slack
     - path
   * - spare partition, setup SS
     - +29.6 ps
     - ``u_ramp.phase_ring[3][0]`` to ``phase_ring[0][31]``
   * - spare partition, setup FF
     - +142.3 ps
     - ``u_config.cfg_rdata[23]`` to the ``cfg_rdata[23]`` output
   * - spare partition, hold SS
     - +26.0 ps
     - ``u_rotator.real_lower[7]`` to ``real_lower[8]``, the scan hop
   * - spare partition, hold FF
     - +7.8 ps
     - the same scan hop
   * - spare top, setup SS
     - +82.5 ps
     - ``u_input_spine.group_epoch[7]`` to ``u_group7/in_epoch``
   * - spare top, setup FF
     - +317.7 ps
     - ``epoch_strobe`` to ``u_epoch_timer.strobe``
   * - spare top, hold SS
     - +31.3 ps
     - ``spare_070_dff_1`` to ``u_band_combiner.input_sample[50]``, a scan hop
   * - spare top, hold FF
     - +10.6 ps
     - ``spare_079_dff_0`` to ``spare_079_dff_1``, the module's own scan hop
   * - metal change
     - as the spare top
     - the same paths and figures at every corner; the change's own path,
       ``finish`` to ``core_rdata[0]``, holds +213.1 ps of setup at SS and
       +43.2 ps of hold at FF (below)
   * - flat, spare base, setup SS
     - +24.4 ps
     - group 3, ``u_ramp.phase_ring[3][0]`` to ``phase_ring[0][31]``
   * - flat, spare base, hold FF
     - +7.9 ps
     - group 1, ``u_rotator.real_lower[7]`` to ``real_lower[8]``
   * - flat, metal change, setup SS and hold FF
     - +24.4 ps, +7.9 ps
     - the spare base's paths, inside groups 3 and 1

Flat timing of the spare base before the shift-mode hold repair at the top
had given -8.4 ps of hold in ``shift`` at SS, on the spare flops' SE pins;
after it, +26.2 ps.

.. image:: channel_group_900_spare.png
   :width: 500

.. image:: propagation_emulator_900_spare.png
   :width: 600

.. image:: propagation_emulator_900_metal_eco.png
   :width: 600

The spare partition and the spare top, routed, with the modules highlighted
(green) and the wiring hidden, and the register port's corner of the changed
top (x 160 to 200 um, y 80 to 105 um) with the change's twelve nets (yellow)
beside module 043 (``make picture-spare``).

Surviving mutants
-----------------

The ten survivors of release 1.3's draws (partition 8, 22, 91, 98, 108; top
8, 21, 24, 100, 107) were traced from their RTL lines to the ports in run
record "Surviving mutants of release 1.3". None can be shown at the ports
within the specification: three are equivalent from reset, five only keep a
clock gate open (power), and two change state that is flushed or rewritten
before anything reads it. No test was added, and the testbench is locked.
The spare configurations draw from the same sources and caught what the
900 MHz configurations caught (partition 28 of 30 and 17 of 20, top 27 of 30
and 18 of 20); the metal change's draw from its patched sources caught 27 of
30 and 18 of 20 as well, with the survivors of release 1.3's top.

Own checks, hand-off and CI
---------------------------

``make own-checks-spare`` passed every check on the spare base: scan shift
through both chains of the partition (2,211 and 2,210 flops) and all 18 of
the top, the four-state reset check (30 passed), flat timing in both modes at
SS, FF and TT (setup +24.4 ps at SS, hold +7.9 ps at FF), the SLVT share
(1.31% and 1.34%, 1.31% for the whole design), the drop split (0.315% and
0.677%, 0.992% together), the floorplan targets (starting utilization
0.5408, slots and channels at the top), the clock trunk layers, clock
transition at every corner in both modes (worst 47.9 ps in the partition and
51.7 ps at the top, at SS) and the spare-field report. ``make
own-checks-metal-eco`` passed the same checks on the changed top, with the
spare-field report listing the five gates in use, except the four-state
reset check, which first failed: the ID patch had not changed that bench's
expected ID (it read 0x50454D23 and expected 0x50454D22). With the patch
extended to it (commit 4f7b327) the check passed, 30 of 30.

``make handoff-spare`` wrote the views of the spare partition and the changed
top into ``build/handoff_spare/`` and read them back: GDS, DEF and LEF,
Liberty, SDC, netlists and SPEF all passed, and the models agree with the
routed layouts within 4.40 ps late and 0.23 ps early in the partition and
7.15 ps late and 0.68 ps early at the top (tolerances 10 and 2 ps).

CI, with the three release 1.4 configurations' source, testbench,
coverage and mutant checks side by side and the source and testbench checks
of the seven earlier ones, passed in a fresh clone of commit 9615558 with an
empty home folder in 15 min 16 s, at the lowest priority beside the clean
``make signoff`` below.

Failed on the way
-----------------

- The first spare top missed the 20 um reach with nine cells (worst
  32.85 um), since its sites covered release 1.3's cells alone, and two of
  its sites lay in a vertical channel's blockage (review rows P1 and P9).
  The top's sites now cover every row too, 3 um clear of blockages.
- The same top broke the 60 ps clock transition at eight leaf buffer inputs
  (63.27 ps); the tree script now upsizes or splits such nets (row P2). Its
  first version gave two splits of one net the same name, and the database
  refused the second.
- The sweep of buffers without loads after scan restitching tried to remove
  the spare inverters and buffers, whose outputs are open, and stopped on
  their ``dont_touch``. A first exclusion by ``dont_touch`` also skipped the
  top's scan input port buffers, and restitching found no chain head; the
  exclusion now goes by the ``spare_`` name.
- The first sign-off of the spare top failed ``slack`` in ``shift`` alone:
  ``scan_en`` to the SE pins of eight spare flops near the south strip, by
  up to 35.6 ps at SS, which flat timing showed too (-8.4 ps at SS). The
  flow's constraints leave ``scan_en`` untimed, so no stage had repaired it.
  The spare top's hold stage now repairs hold in the shift constraints as
  well (8 delay cells).
- The typical view of the spare partition was not built by the top's
  stages, which read the slow and fast ones, and the first sign-off runs of
  both tops stopped on it; ``make signoff`` builds ``sp-views``.
- The configuration generator cut its text at offsets taken before earlier
  replacements, and wrote a broken file; it now takes them afterwards.

Not checked here
----------------

ASAP7 has no antenna rules, so the change's new wires are not judged for
antennas (the longest rerouted net, ``_00042_``, has 17.3 um of wire). DRC ran on the
sign-off sample of windows, and no whole-die DRC result exists. LVS traces
metal to pins only, and macro power and every path through a macro pin rest
on typical-only views. The spare flops hang on the free-running clock, often
on leaves of their own, with less latency than the gated logic flops near
them: a change that uses one next to gated flops must close that skew (row
P3).

Cause of the spare partition's added buffers
--------------------------------------------

The extra cells of the spare base come from one call, the setup repair in
the tree stage (``flow/channel_group_900_spare/cts.tcl``). That call ran
because the budgets of the ``cfg_rdata`` and ``cfg_ack`` outputs lost 16 ps
of common clock path credit when the tree was built, and once it ran it
resized and buffered the whole partition, not the failing outputs. Neither
the spare modules nor the placement moved the path. To see the timing that
repair started from, the tree stage was run again in a scratch folder from
each placed database, with the release scripts and thread counts. Both runs
gave tree databases equal byte for byte to the released ones (sha256
dfeff060 and 025874f3), so the figures marked "replay" are those of the
released run just before repair.

Each output path is two cells long: the register in ``u_config``, an
inverter and the output buffer. After placement, with ideal clocks, the
worst of them had +69.3 ps in release 1.3 and +70.7 ps in the spare base
(placement stage ``paths.rpt``). The 33 registers stand on average 0.7 um
from their places in release 1.3 (1.9 um at most), and the output buffers
1.8 um at most. The nearest spare module, ``spare_002``, stands west of the
registers (x 43.4 to 51.3 um, y 1.1 to 4.6 um), its nearest cell 5.8 um
from ``cfg_rdata[5]``. Its gates are tied off and none of its cells is on
the path. Its two flops share a leaf, ``clknet_leaf_25_clk_core``, with
three of the registers.

The tree did not delay the launch by much either. The insertion delay at the
33 launch registers, midway between early and late at SS, is 225.9 to
226.6 ps in release 1.3 and 226.1 to 229.0 ps in the spare base, about 3 ps
ahead of the mean arrival in both (replay). What changed is the register
that the budgets count from. The constraints take the output delays from the
clock pin of the register nearest the mean arrival at both corners, chosen
when the tree stage reads them again after the tree. In release 1.3 that
was ``u_records.complete[39]`` on the ungated branch of ``clk_core``, whose
clock path shares the first four tree buffers, down to
``clkbuf_2_0_0_clk_core``, with the ``cfg_rdata`` registers, so the timer
credits 27.67 ps of common path pessimism. In the spare base it was
``u_rotator.imaginary_upper[2]``, behind the datapath clock gate
``u_config.u_datapath_gate``, which shares only ``clkbuf_0_clk_core`` and
``clkbuf_leaf_0_clk_core``, and the credit fell to 11.68 ps. The two
reference registers arrive within 0.2 ps of each other (203.7 and 203.9 ps
late), so the credit alone took 16.0 ps from each output. The choice is a
near tie. In release 1.3 the chosen register stood 0.35 ps from the mean and
the next one, a gated register, 0.56 ps. The 50 spare flops hang on the
ungated branch, ahead of the clock gates, and that branch was clustered anew
with them (the ``cfg_rdata`` registers sit on five leaves instead of three),
so that in the spare base no ungated register lay within 1 ps of the mean
at both corners.

At the worst output the scan chain adds to this. Restitching along the tree
made ``cfg_rdata[26]`` feed the scan input of ``cfg_rdata[7]``, 6.6 um away,
where in release 1.3 it fed ``cfg_rdata[20]``, 1.4 um away. Its output load
rose from 2.27 to 3.22 fF and its clock to QN delay from 82.6 to 89.3 ps.
Over the 33 outputs the mean slack fell by 17.9 ps: 16.0 ps of lost credit,
2.3 ps of later launch, and 0.5 ps gained in the data path and the
reference arrival (replay).

The tree stage runs ``repair_timing -setup -setup_margin 10`` on all paths in
both configurations. On a placed database the router aims 1 to 1.5% of the
period (11 to 17 ps) beyond the margin, for the wires to come, so any end
under about 21 to 27 ps counts as failing. In release 1.3 the worst end had
+35.5 ps and repair found nothing to do. In the spare base the 33
``cfg_rdata`` and ``cfg_ack`` outputs were the only ends under the aim
(+13.0 to +25.9 ps, the next being ``cfg_req`` at +42.2 ps). When setup
repair runs before detailed routing, the router sizes all cells together for
slack and area, whichever ends fail. It inserted 2,498 buffers, removed 281
and resized 10,521 cells (4,920 up, 894 down, 4,707 to another threshold
voltage), and ended at +27.3 ps (tree stage log). Between the databases
before and after the call (replay), 2,470 repair buffers and inverters
remain, and 2,417 of them sit behind a driver that had 100 ps or more of
setup slack before repair. Only 39 sit at the ``cfg_rdata`` and ``cfg_ack``
registers, 37 of them taking the next scan flop's input off the register's
output and two driving the output path of ``cfg_rdata[10]`` and
``cfg_rdata[22]``. Of the 7,980 cells that were changed to another cell,
7,832 had 100 ps or more. The added cells come from setup repair, not from
hold or slew repair. In the tree stage design repair added 40 buffers
against 33, and hold repair 697 against 773.

Two runs on the same replays confirm the chain. With release 1.3's
reference register set on the spare base before repair, its worst output
had +29.8 ps (28.65 ps of credit) and repair found nothing to do. With the
spare base's reference register set on the release 1.3 database, the worst
output had +20.9 ps, and the same call resized 10,461 cells and inserted 445
buffers.

.. list-table:: Release 1.3 against the spare base, ``cfg_rdata`` and ``cfg_ack`` outputs at SS and cells added
   :header-rows: 1

   * - figure (source)
     - ``channel_group_900``
     - ``channel_group_900_spare``
   * - worst slack after placement (placement ``paths.rpt``)
     - +69.3 ps
     - +70.7 ps
   * - worst slack after the tree, before repair (tree stage log)
     - +35.5 ps, ``cfg_rdata[3]``
     - +13.0 ps, ``cfg_rdata[26]``
   * - the 33 outputs before repair (replay)
     - +35.5 to +42.3 ps
     - +13.0 to +25.9 ps
   * - register the budgets count from (``6_cts_setup.rpt``)
     - ``u_records.complete[39]``
     - ``u_rotator.imaginary_upper[2]``
   * - common path credit on the outputs (replay)
     - 27.67 ps
     - 11.68 ps
   * - tree latency and skew (tree stage log)
     - 223.6 to 230.4 ps, 6.8 ps
     - 221.2 to 231.5 ps, 10.3 ps
   * - insertion delay at the launch registers, midway (replay)
     - 225.9 to 226.6 ps
     - 226.1 to 229.0 ps
   * - late launch arrival, mean of the 33 paths (replay)
     - 250.8 ps
     - 253.1 ps
   * - worst slack after setup repair (tree stage log)
     - +35.5 ps
     - +27.3 ps
   * - clock buffers (tree stage log)
     - 268
     - 281
   * - design repair buffers, tree stage
     - 33
     - 40
   * - setup repair, tree stage (inserted, removed, resized)
     - 0, 0, 0
     - 2,498, 281, 10,521
   * - hold buffers, tree stage
     - 773
     - 697
   * - setup repair, routing stage (inserted, removed)
     - 135, 153
     - 417, 608
   * - hold buffers, routing stage
     - 357
     - 337
   * - cells after placement, tree and final stage (``5_detail.def``, ``6_cts_summary.rpt``, ``final_summary.rpt``)
     - 24,532, 25,584, 25,930
     - 24,891, 28,102, 28,248

.. list-table:: The spare base's 2,470 setup repair cells by the unit of the worst end behind them (replay)
   :header-rows: 1

   * - unit
     - cells
   * - ``u_delay``
     - 500
   * - ``u_farrow``
     - 481
   * - ``g_allpass``
     - 398
   * - ``u_ramp``
     - 370
   * - ``u_rotator``
     - 290
   * - ``u_records``
     - 254
   * - ``u_config``
     - 92
   * - spare flops (36 at ``SE``, 4 at ``SI``)
     - 40
   * - ``u_output``, ``u_input``
     - 24, 13
   * - ports (``cfg_rdata`` 2, ``out_*`` 3, ``scan_out`` 3)
     - 8

473 of these cells lie on paths from ``scan_en``, which the flow times as an
input 400 ps into the cycle in the functional mode.

The reference registers, from the tree stage's ``6_cts_setup.rpt`` of each
configuration (release 1.3 on a ``cfg_req`` path, whose input delay counts
from the same register, the spare base on ``cfg_rdata[6]``):

.. code-block:: text

        2    1.87   17.59   39.25  147.82 ^ clkbuf_2_0_0_clk_core/Y (BUFx2_ASAP7_75t_L)
                    41.23    2.23  252.68 ^ u_records.complete[39]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           650.00  902.68 ^ input external delay

.. code-block:: text

        1    1.14   21.73   27.20 1187.74 ^ u_config.u_datapath_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                    34.56    0.35 1315.67 ^ u_rotator.imaginary_upper[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            11.74 1294.11   clock reconvergence pessimism
                          -875.00  419.11   output external delay

The worst output paths just before setup repair (replay), release 1.3 and
then the spare base:

.. code-block:: text

                    45.35    1.20  251.02 ^ u_config.cfg_rdata[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                    35.14    1.70 1314.71 ^ u_records.complete[39]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                            27.67 1309.08   clock reconvergence pessimism
                                    35.46   slack (MET)

.. code-block:: text

                    45.27    0.20  252.56 ^ u_config.cfg_rdata[26]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.22   47.25   89.33  341.89 v u_config.cfg_rdata[26]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                    33.87    0.23 1314.90 ^ u_rotator.imaginary_upper[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            11.68 1293.29   clock reconvergence pessimism
                                    12.98   slack (MET)

We could not determine why the router buffered so much more in the spare
base (2,498 buffers) than on the release 1.3 database with the spare base's
reference register (445 buffers, from +20.9 ps). Its log gives no reason per
cell, and the deeper start and the heavier register outputs are the only
differences we found. The aim beyond the margin is known only as the range
above. The final +27.3 ps fits its upper end, but the router does not report
the value it used. The two check runs stop after setup repair and were
neither routed nor signed off. Nor do we know which credit the real top
supports. The top's register port does not sit on the partition's tree, so
the credit against one partition register says nothing about it, and flat
timing of the spare top passed either way (+24.4 ps).

The released layouts stay as they are. A later layout that should hold its
cell count would count the port budgets from a reference whose common path
with the port registers does not depend on how the tree clusters, or without
common path credit. It would also keep the port registers' scan hops within
their cluster and limit the tree stage's setup repair to the cells of
failing paths.

Propagation emulator: integration notes
=======================================

``propagation_emulator`` is delivered as a hard block for ASAP7. Eight lanes of
baseband samples enter on its west edge, three band streams leave on its east
edge, and a four-phase register port, the clocks, the resets and the scan
interface sit on its south edge. Inside are the eight hardened
``channel_group`` partitions and the top's own logic, each with its own clock
trees, under a supply mesh on M8 and M9. The chip supplies two clocks, two
resets and the supply at the block's bumps, and it wires the pins below.

This note describes release 1.2. Its top is the routed top of release 1.1,
unchanged, with the recovered partition of release 1.2 in all eight slots.
Release 1.1 added one ECO to the release 1.0 top, the band saturation flags
in ``STATUS[18:16]``, and reads 2 in ``ID[3:0]`` (interface, "Top
registers"). Release 1.2 gates the partition's memory clocks and lays the
partition out again at its release 1.0 abstract, which cuts the block's power
on the workload by about a fifth (table below; run record "Release 1.2:
partition power recovery"). Ports, pin shapes, pin order, outline, bumps, the
top's clock tree and the places of all its cells are those of release 1.1,
and the function at the pins and the register map are unchanged, so a chip
built for release 1.1 takes release 1.2 unchanged; only the GDS, the power
figures and the timing views are new. Software that reads ``ID[3:0]`` as 1
sees release 1.0, which has no flags.

The tables included from ``doc/generated/`` are written by
``scripts/integration_tables.py`` from the final layouts and their sign-off
runs, and each names the run record and the top's DEF it was made from. The
last section tells how to make them again after a new layout.

Outline and pins
----------------

Lane k enters beside the row of partitions that holds group k, so lanes 0 to 2
enter beside the south row, lanes 3 and 4 and ``epoch_strobe`` beside the
middle row, and lanes 5 to 7 beside the north row. The band outputs leave
beside the hub in the east slot of the middle row. All other pins are on the
south edge. The block's signals route on M2 to M7 and its supply mesh takes M8
and M9, so the chip should keep its own wiring off the block.

.. include:: generated/pins.rst

The chip connects to the M9 straps, which run across the whole die and are
the block's supply pins. The other supply shapes are the ends of the rails and
lower straps where they meet the die edge, and nothing outside needs to reach
them.

Clocks
------

The two clocks are asynchronous to each other, and every crossing between them
is synchronized inside the block, so the chip needs no phase relation between
them.

======== ============= ============= ============================ ================
clock    ``func``      ``shift``     setup uncertainty            hold uncertainty
======== ============= ============= ============================ ================
clk_core 1,250 ps      10,000 ps     37.5 ps (300 ps in shift)    10 ps
clk_reg  10,000 ps     10,000 ps     300 ps                       10 ps
======== ============= ============= ============================ ================

``clk_core`` enters at the south edge and rises on an M7 trunk, which feeds M6
branches along the channels to each partition's clock pin and to two register
trees. The registers that exchange data with the partitions hang on a late
tree, delayed to meet the partitions' own insertion delay. The port registers,
which are the west pin registers, the east output registers and every other
register on a path from or to a pin, hang on an early branch instead, because
their budgets leave no room for that latency. ``clk_reg`` has a tree of its own.

.. include:: generated/clocks.rst

The port budgets below count from the mean arrival at the block's registers,
not from the ``clk_core`` pin. The chip should therefore treat the block's
clock pin as a sink with that mean arrival as its insertion delay and balance
its own interface flops against it. A chip flop that is clocked at the time
the edge reaches the block's pin instead loses the whole insertion delay from
its input hold margin and from its output setup margin.

Port budgets
------------

Each budget is the chip's share of the cycle, given as an input or output
delay on the clock in the second column, counted from the mean arrival above.
The functional budgets hold in both modes, and the scan ports have wider ones
for the tester in ``shift``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max (ps)
     - output delay, min and max (ps)
   * - ``lane_valid``, ``lane_slot``, ``lane_sample``
     - clk_core
     - 0 and 500
     -
   * - ``epoch_strobe``
     - clk_core
     - 0 and 680
     -
   * - ``band_valid``, ``band_sample``
     - clk_core
     -
     - 0 and 625
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - clk_reg
     - 0 and 4,500
     -
   * - ``reg_ack``, ``reg_rdata``
     - clk_reg
     -
     - 0 and 4,500
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - clk_core
     - 0 and 300 (``shift``: 0 and 2,000)
     - 0 and 300 (``shift``: 0 and 2,000)
   * - ``scan_in[17]``, ``scan_out[17]``
     - clk_reg
     - 0 and 300 (``shift``: 0 and 2,000)
     - 0 and 300 (``shift``: 0 and 2,000)
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - asynchronous, see Resets
     -

``test_mode`` is held low in ``func`` and high in ``shift``. ``scan_en`` is
held low in ``func``; in ``shift`` it is timed as an input on both clocks
with the scan ports' budget (0 and 2,000 ps), so the tester may switch it
between shift and capture cycles like the scan data.
Every budget assumes a ``BUFx2_ASAP7_75t_R`` driving each input, the clock
pins included, and 10 fF on each output. A weaker driver or a larger load
leaves the block outside the conditions it was signed off in. The budgets
hold at SS with the end-of-life derates and at FF for hold, as the design
specification's section "Timing budget" sets them, and the chip should time
the interface with the same derate script (one of the hand-off views).

For example, a chip flop that drives ``lane_sample`` and is clocked at the
mean arrival may spend up to 500 ps of derated SS delay from its clock edge to
the pin, its own clock to output included, and must not change the pin before
that edge. A chip flop that captures ``band_sample`` is left 625 ps from the
pin to its clock edge, setup included. The register port is slow by design,
with 4.5 ns each way of its 10 ns cycle.

Resets
------

Both resets are active low and may fall and rise at any time relative to the
clocks. Each domain's synchronizer asserts its reset at once and releases it
at the third clock edge after the pin rises (design specification, section
"Resets").

============ ============== ========================================== =========================
pin          minimum length released                                   outputs forced low at once
============ ============== ========================================== =========================
rst_core_n   40 ns          third clk_core edge after the pin rises    band_valid, band_sample
rst_reg_n    40 ns          third clk_reg edge (clk_core for the core  reg_ack, reg_rdata
                            half of the register handshake)
============ ============== ========================================== =========================

Only the twelve flops of the four reset synchronizers, two on each reset pin,
have an asynchronous clear. All other logic is reset synchronously from a
register behind its synchronizer, so the clocks must run for the whole minimum
length.

While a reset is asserted, its outputs are held low. The synchronizer's last
stage gates them directly, so they fall as soon as the pin falls, without a
clock edge, and they return under the clock once the synchronizer releases.
The constraints bound these paths from the reset pins to the outputs with a
maximum delay of 1,875 ps from ``rst_core_n`` and 5,750 ps from ``rst_reg_n``,
set 1.25 ns beyond the output budgets, and the chip's timing should take them
as asynchronous arcs rather than clocked paths. The testbench checks that
``band_valid`` and ``reg_ack`` are low 1 ps after their reset pin falls. All
other outputs are launched from their clock at all times.

After a core reset ``band_valid`` is high again from the instant that starts
with the first strobe after core reset. ``reg_ack`` and ``reg_rdata`` fall,
under clk_reg, at the first clk_reg edge after ``rst_core_n`` falls, through
the core reset's own synchronizer on clk_reg, and stay low until the core's
reset state has crossed back to clk_reg. The handshake through a reset
is given in the interface document, section "Register port protocol".

In ``test_mode`` the synchronizers are bypassed, so the reset pins act on the
logic directly and the gated outputs follow them both ways.

Power
-----

The block has one supply domain, VDD and VSS, and the drop figures below are
percentages of the typical 0.7 V supply. The M8 and M9 straps of both nets
cover the whole die, VDD and VSS alternating at half the pitch given in the
supply pin table. M7 straps reach down from the mesh to the partitions' M6
supply pins, and M5 and M6 straps and M1 and M2 rails serve the top's own
rows.

.. include:: generated/power.rst

The 3% static drop per rail is shared between the levels, 0.9% inside a
partition and 2.0% at the top, because their drops add (design specification,
section "Power"). The analysis takes each rail as ideal at the feed points
above, so the 3% runs from the bumps to the cells, and the package and the
chip's bump network come on top of it. If the chip places its bumps
elsewhere, the block's drop must be run again with the chip's own feed
points. The power figures take their activity from a simulation without cell
delays, so glitch power is left out.

Scan
----

There are 18 chains. Chains 2g and 2g+1 run through group g, chain 16 through
the top's clk_core flops and chain 17 through its clk_reg flops, so no chain
crosses a clock domain. ``scan_in[k]`` and ``scan_out[k]`` are the ends of chain
k, all on the south edge.

.. include:: generated/scan.rst

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
10 ns, since chain 17 shifts on clk_reg and the others on clk_core. The tester
has 2 ns each way at the scan ports in ``shift``. Every flop is a scan flop
except the nine of the reset synchronizers, which ``test_mode`` bypasses. The
shift simulation held both resets high. No test patterns have been generated
for the block, so capture has not been simulated and its fault coverage is
unknown.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the final
databases of the release 1.2 partition and of the release 1.2 top, which
``make signoff`` builds. The views are not
committed, and a manifest in the same folder names the commit, the source
database, the command and the sha256 of each file.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - contents
   * - GDS
     - both
     - the partition's, and the top's merged with the eight partitions
   * - netlist as routed
     - both
     - with scan, once with the physical-only cells and once without them
   * - LEF abstract
     - both
     - for the chip's floorplan
   * - Liberty
     - both
     - slow, typical and fast
   * - SPEF
     - both
     - one for each corner
   * - SDC
     - both
     - ``func`` and ``shift``, each readable on its own
   * - derate and transition scripts
     -
     - the end-of-life derates and slew limits that go with the SDC
   * - clock reports
     - both
     - trunk layers, and clock transition at each corner in each mode
   * - own checks
     -
     - a summary of the project's own checks on the same layouts
   * - manifest
     -
     - commit, source, command and sha256 of each file

900 MHz speed grade
-------------------

Release 1.3 is a faster grade of the same block: ``clk_core`` at 1,111 ps
(900 MHz, 225 MS/s a channel), with the function, register map, latency in
cycles, ports, pin shapes, outline, bumps and floorplan of release 1.2. Both
levels are laid out anew, so the GDS, netlists, parasitics, timing views and
power are its own (run record "Release 1.3: 900 MHz speed grade"). A chip
built for release 1.2 takes it in the same footprint with the clock and the
budgets below.

======== ============= ============= ============================ ================
clock    ``func``      ``shift``     setup uncertainty            hold uncertainty
======== ============= ============= ============================ ================
clk_core 1,111 ps      10,000 ps     33.3 ps (300 ps in shift)    10 ps
clk_reg  10,000 ps     10,000 ps     300 ps                       10 ps
======== ============= ============= ============================ ================

The west and east budgets keep their shares of the core period, so the chip
gets less time than at 800 MHz. The register port, the scan ports and the
resets keep their budgets, and the reset and crossing bounds of one core cycle
shrink to 1,111 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max (ps)
     - output delay, min and max (ps)
   * - ``lane_valid``, ``lane_slot``, ``lane_sample``
     - clk_core
     - 0 and 444
     -
   * - ``epoch_strobe``
     - clk_core
     - 0 and 604
     -
   * - ``band_valid``, ``band_sample``
     - clk_core
     -
     - 0 and 556
   * - ``reg_*``, ``scan_*``, resets
     - as above
     - as above
     - as above

The top was also timed with the 800 MHz absolute budgets (500, 680 and
625 ps) and met them at SS, so a chip that keeps its neighbours' 800 MHz
timing still closes against this grade (run record, section "Worst paths").

Power on the workload at TT is 167.1 mW for the block, of which each
partition draws 20.06 mW, against 153.3 mW in release 1.2 and the 197.4 mW
that the supply was planned for. The static drop is 0.66% at the top and
0.38% in a partition, against the 2.0% and 0.9% shares.

``make handoff-900`` writes the grade's views into ``build/handoff_900/``,
with the same contents and manifest as the release views above, from the
grade's final databases and its constraints in ``constraints/speed_900``, and
reads them back and compares the models with the routed layouts.

Spare cells and metal changes
-----------------------------

Release 1.4 is the base revision of the 900 MHz grade with a field of spare
cells at both levels, ``channel_group_900_spare`` and
``propagation_emulator_900_spare``, and its first metal-only change,
``propagation_emulator_900_metal_eco`` (run record "Release 1.4: spare cells
and a metal-only ECO of the 900 MHz grade"). The base keeps the ports, pin
shapes, pin order and outline of release 1.3, so a chip built for the
900 MHz grade takes it in the same footprint with the same clocks and
budgets.

.. list-table::
   :header-rows: 1

   * - revision
     - ID register
     - ``ID[3:0]``
   * - releases 1.1 to 1.3, and the spare base of release 1.4
     - ``0x50454D22``
     - 2
   * - metal change of the spare base
     - ``0x50454D23``
     - 3

Each spare module holds two NAND2, two NOR2, two inverters, a buffer, an
AOI22, an OAI22, an XOR2 and two scan flops, all LVT, with every input held
low by the module's own tie cell and every output open. The cells are named
``spare_NNN_<member>`` (``nand2_0``, ``nor2_1``, ``dff_0``, ``tie_0`` and so
on), and a module stands in two adjacent rows, about 2.9 um wide. The
partition holds 25 modules and the top 111, so that every logic cell lies
within 20 um of one (worst 17.72 um in the partition and 15.90 um at the
top). The tables below give each module's lower-left corner.

The spare flops run on the free-running clock, ``clk_core`` in the partition
(ahead of the clock gates) and ``clk_core`` or ``clk_reg`` at the top, and
sit on the scan chains with ``SE`` on ``scan_en``, so a flop taken into use
stays tested. Their D inputs are tied low. A spare flop often has a leaf
buffer of its own, with up to about 150 ps less latency than the gated
logic flops near it, which a change that uses it must allow for.

A metal change uses the spares as the release 1.4 change does:

1. Pick the module nearest the logic to change, and take each input off the
   module's tie net onto the logic's net. Take the signal from a copy whose
   wiring stays below M5, since every changed net is routed again on M2 to
   M4 alone.
2. Remove the wire of every net that gains or loses a pin, the module's tie
   net included, and route those nets alone with every other net held as
   fixed wiring.
3. Sign off with ``frozen`` keeping ``base_layers`` and every layer from V4
   up, with goals of no cell added, removed, moved or resized.

The release 1.4 change used five gates of module 043 of the top, 5.1 um
from the register, and changed the masks of M1 to M4 and of the vias below
M4. The spare buffer and inverters of each module can mend a hold or
transition miss of such a change without new cells.

Power on the workload at TT is 170.03 mW for the block, of which each spare
partition draws 20.33 mW, and the static drop 0.68% at the top and 0.31% in
a partition. ``make handoff-spare`` writes the views of the spare partition
and the changed top into ``build/handoff_spare/``, with the same contents and
manifest as the release views above, and reads them back.

.. include:: generated/spare_modules.rst

Sixteen-channel derivative
--------------------------

The derivative of release 1.5, ``propagation_emulator_16``, serves 16
channels with four release 1.2 partitions under a top of its own (run record
"Release 1.5: sixteen-channel derivative"). It keeps the 32-channel part's
clocks, modes, port budgets, derates and transitions, so a chip that takes
either product sees the same timing at the same pin names. The lanes shrink
to four and the scan interface to ten chains. The die is 335.124 by
170.370 um (57,095 um2), with the partitions in a 2 by 2 grid and the hub
in a 20 um column at the east edge.

.. include:: generated/derivative_16/pins.rst

Lane k's 27 pins stand on the west edge beside group k's row, the west group
of a row in the lower half of its stretch, and ``epoch_strobe`` beside the
channel between the rows. The band pins leave on the east edge between
71.2 and 109.5 um, beside the hub column. The register port, clocks, resets
and scan pins are on the south edge, with ``clk_core`` at x = 142.38 um
below the tree's centre. Signal pins are on M4 (west and east) and M5
(south), and the top routes on M1 to M7.

Software tells the products apart by the ``CHANNELS`` register at offset
0x010 of the top target, which reads 0x00000410 on the derivative (16
channels, 4 groups) and zero on the 32-channel part, where the offset is
unused. ``ID`` reads 0x50454D22 on both, as in release 1.2. Targets 4 to 7
are answered as unused targets, so software written for 32 channels never
waits on a missing group. The derivative has no ``band_saturated`` flags:
sixteen channels on one band sum to -524,288 to 524,272, which the
32-channel part's scaling maps to -131,072 to 131,068, inside the 18-bit
output, and ``STATUS[18:16]`` reads zero.

The power on the workload at TT is 77.3 mW (goal 80.0), of which the four
partitions draw 73.6 mW and the top 3.73 mW. The bumps form an 8 by 4
checkerboard at a 40 um pitch on the M8 and M9 mesh, 16 of each rail, and
the static drop is 0.589% on VDD and 0.461% on VSS at the top and 0.400%
in a partition, within the split of 2.0% and 0.9%.

The top carries 45 spare modules of the release 1.4 kind (585 cells, named
``spare_NNN_<member>``), spread over the strips, the horizontal channel and
the hub column so that every logic cell of the top lies within 16.39 um of
one. Their flops are on chains 8 and 9 and the free-running clocks. The
partitions have no spare cells, since they are release 1.2's.

.. include:: generated/derivative_16/spare_modules.rst

``make handoff-16`` writes the views of the derivative's top with those of the
release 1.2 partition into ``build/handoff_16/`` and reads them back.

Estimates and open points
-------------------------

The SRAM macros of each partition (two ``fakeregfile_128x64`` and one
``fakeram_256x64``) have a single typical Liberty view. Paths through macro
pins are timed from that view at every corner with a further 10% each way, so
they are estimates at SS and FF, and the partition's Liberty views and the
top's timing inherit them. Macro power is taken from the specification's
figures, so the power and drop figures are estimates as well. DRC and LVS see
the macros as black boxes with their LEF pins.

.. include:: generated/signoff.rst

In short, the sign-off runs left these parts unchecked or sampled:

* DRC ran on a sample of windows (36 of 98 in the partition, 250 of 1,248 at
  the top, run record "Closure at the fixed outlines"). On the earlier
  layouts further draws with other seeds passed as well (run record "Whole
  sign-off of both levels, fourth runs"), but how much of the die the draws
  cover together is not known.
* LVS traced metal and vias to the cells' pins without extracting devices,
  since the kit has no LVS deck, and the top was traced to the partitions'
  pins only.
* Equivalence with the RTL was proved in ``func`` alone, and some compare
  points rest on random simulation. The scan chains are covered by the shift
  simulation instead.
* The top was signed off with the partitions' Liberty views. Flat timing
  through the whole hierarchy is the project's own check (setup +48.3 ps and
  hold +7.5 ps on the release 1.2 top, run record "Release 1.2: partition
  power recovery").
* The drop analysis is static. The kit has no antenna rules.
* Some mutants survive the testbench; run record "Closure at the fixed
  outlines" lists them, and "Surviving mutants" gives the reason no port
  shows them.

Making the tables again
-----------------------

Once both levels have a new layout, whole sign-off runs recorded in
``runs/signoff.csv``, the scan shift check and a run record, the tables are
made again from the project's root and committed::

    python3 scripts/integration_tables.py --run-record runs/RECORD.rst

The script reads the top's final DEF, both sign-off reports in
``build/signoff``, the top's final clock tree report, the top's scan shift log
and the bump sources. It stops with a failure when the DEF is not the one the
top's sign-off report was run on, when the two reports were not run on the
same partition, when a report's recorded figures differ from
``runs/signoff.csv``, when the clock report or the scan log is older than the
DEF, or when the bump sources differ from those the drop run was fed with.
The figures written by hand in this document come from the constraints, the
RTL and the design specification, and they do not change with the layout.

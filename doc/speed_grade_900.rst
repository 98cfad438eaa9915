900 MHz speed grade, release 1.3
=================================

Release 1.3 is a faster grade of the block: the core clock at 900 MHz
(1.111 ns), 225 MS/s a channel, with the function, the latency in cycles and
the footprint of release 1.2. Both levels are laid out again, as
``channel_group_900`` and ``propagation_emulator_900``, at the end-of-life
margins of the specification. The 800 MHz releases stay as they are. This page
is the plan; the run record "Release 1.3: 900 MHz speed grade" holds the
measured figures that every change cites.

Targets
-------

- ``clk_core`` at 1.111 ns in ``func``, 33.3 ps setup and 10 ps hold
  uncertainty; scan shift and ``clk_reg`` at 10 ns as before. At the top,
  ``lane_*`` inputs at 444 ps, ``epoch_strobe`` at 604 ps and ``band_*``
  outputs at 556 ps (40%, 54.4% and 50% of the period, the shares of the
  800 MHz grade); ``reg_*`` at 4.5 ns each way.
- Every other figure of the specification stands: the end-of-life derate
  (+7% on every cell at SS, +4% on capture clock cells at FF), 90 ps data and
  60 ps clock transition, trunks on M5/M6 in the partition and M6/M7 at the
  top, SLVT at most 28% of the cells of each level, channels of at most 12 um,
  static drop under 3% per rail split 0.9/2.0, full scan and clock gating,
  shift at 100 MHz.
- Function of release 1.2 (ID 2, the band saturation flags at the top, the
  macro clock gates in the partition); latency 33 cycles with two allpass
  sections; the partition's outline and the top's die and 3 by 3 floorplan.
- Power at TT on the workload, with the window and power settings of
  release 1.0: the partition at most 23.9 mW and the top at most 197.4 mW.

Sources
-------

The grade's sources are a copy of the RTL, model and testbench with the
release 1.1 patch (band saturation), the release 1.2 patch (macro clock gates)
and one timing patch of the grade, applied in that order by make into the
build folder. The released RTL files are untouched, and the copy is the only
source of both 900 MHz configurations, so the partition's bench runs inside
the release 1.1 top as shipped.

The timing patch changes one unit, the configuration slave
(``group_config``). The bus's write flag, address and write data stand from
the cycle before ``cfg_req`` rises until it falls: the top's register port
captures the access in one cycle and raises the group's request in the next,
and takes no new access until the group's acknowledge has been seen. The
slave therefore registers the write flag, the offset and its decode a cycle
ahead of the request, and the request meets only those registers. The answer
still comes in the cycle after the request, so no port of the partition
changes its timing in cycles. The register port's part, that the write flag
and address stand still in every cycle in which a request is high, is proved
formally on the grade's register port (``scripts/prove_bus_protocol.py``),
and a fault that raises the request with the capture of its access fails the
testbench.

Placement study
---------------

Before any change, the release 1.2 partition's netlist and the release 1.1
top's netlist are placed on their floorplans with the grade's constraints
(scan flops, clock gates, derates and uncertainty in), and their setup paths
at SS within 100 ps of failing are sorted into classes by the unit of their
start and end (``scripts/path_classes.tcl``): count, failing endpoints,
worst slack, cells on the worst path and on the deepest. Every later change
names the class that it attacks.

Fixes, cheapest first
---------------------

1. Retiming inside the fixed latency where a class is deep: the
   configuration bus into the record registers (worst path of releases 1.0
   and 1.2) by the timing patch above.
2. Synthesis at the new period with its constraints: the synthesis script
   aims at 80% of the clock of the SDC it reads, so it aims at 889 ps.
3. SLVT on the paths that need it and sizing, in the release repair steps.
4. Power recovery at global route as in release 1.2, with the release
   guard bands.

Each is judged at placement and after the tree, against the study's classes.

Partition
---------

The release 1.2 flow: the release outline, macros and taps with the release
pins copied from the release 1.0 final DEF (so the abstract keeps its pins and
the top its floorplan), the release grid and scan swap, timing-driven global
placement, the tree with the macro gates beside their macros, its sink slew
held under the 60 ps clock transition and its leaves at most 20 um across
(leaf nets stay below M5, so a leaf that spans a macro is routed round it),
repair after the
tree and at global route, then detailed route, fill, GDS and one session for
each view. The port budgets start from the routed 800 MHz top's own figures
(it keeps its floorplan and wires) and are derived again from the 900 MHz
top once it is routed, in the partition's configuration, as in release 1.0.

Top
---

The release 1.0 top's flow with the grade's constraints and the 900 MHz
partition's views: floorplan, bumps, pins and grid as released, placement,
the top's trees balanced to the partition's clock latency in its views,
repair, routing, the slew ECO on the routed database and the final stage.
Its synthesis reads the 900 MHz partition's slow view, and its paths are
sorted into classes at placement like the partition's. The hub's adder tree
(mask to sum, the released top's worst internal path at +124 ps of 1.25 ns)
keeps its stages and is closed by synthesis and repair at the new period.

Checks
------

Both configurations run every sign-off check with ``--record``, with faults
for the new logic. The project's own scripts run on both levels: scan shift
through every chain, four-state reset, flat timing across the hierarchy in both
modes at every corner, clock transition and trunk layers, SLVT share,
floorplan targets with the starting utilization, and the drop split.
``make handoff handoff-check`` builds and reads back the views of both 900 MHz
levels.

Risks
-----

- Hold at FF after heavier upsizing, and the macros' hold at their inputs:
  50 ps in their view, 55 ps with the derates' 10% for a view that does not
  follow the corner. The hold repair keeps its 5 ps margin, and top hold is
  judged both through the partition's views and flat across the hierarchy.
- The reset and register-port crossings: the synchronizers keep three stages,
  and the crossing bounds of one core cycle shrink with it.
- Power: 900 MHz raises dynamic power by an eighth, and SLVT leakage comes on
  top; the goals are the release 1.0 figures.

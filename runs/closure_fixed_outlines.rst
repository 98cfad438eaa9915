Closure at the fixed outlines
=============================

A read of the signed-off layouts (commit 88206aa) found that the partition's
floorplan left the scan flops out of its starting utilization, that the
outline moved with synthesis, that hold cells made up the whole size excess,
that the macros' timing checks were not derated, that ``scan_en`` was never
timed, and some smaller faults (design review, rows C1 to C9). Both levels
were laid out again at fixed outlines and signed off in whole runs with
``--record``, the partition first at commit 6821b41 and the top at c4252f8,
which changed only the top's crossing entries. The project's own scripts
passed on the same final layouts.

Verdict lines::

    SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS propagation_emulator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Outline and utilization
-----------------------

The partition's core is now sized by the cells that enter global placement,
with each flop already a scan flop, and written as fixed numbers; the top's
die follows from it.

========================== ==================== ====================
figure                     before (856f069)     after
========================== ==================== ====================
partition core             130.626 x 65.610 um  135.162 x 67.770 um
partition die              132.786 x 67.770 um  137.322 x 69.930 um
partition die area         8,999 um2            9,603 um2 (goal 9,500 to 9,700)
start utilization, claimed 54.0% (synthesized)  54.3% (entry DEF)
start utilization, real    57.7%                54.3%
top die                    458.676 x 244.080 um 472.446 x 250.290 um
top die area               111,954 um2          118,249 um2 (goal 117,000 to 120,000)
channels                   10.06 and 10.18 um   10.134 um both ways
========================== ==================== ====================

The floorplan log gives the start as 3,705 um2 of cells with their scan
flops and 1,264 um2 of macros on 9,160 um2 of core, taps (1,515, 44 um2) left
out. Bumps stay 11 by 6 at 40 um, and their feed points came out where they
were.

Hold cells by class
-------------------

``scripts/hold_buffers.tcl`` on the final layouts. Before is the signed-off
layout of 856f069.

====================== ========= ========= ========= =========
class                  partition partition top       top
                       before    after     before    after
====================== ========= ========= ========= =========
scan hop               1,586     139       1,737     112
register data          271       328       1,841     1,187
macro or partition pin 614       290       9         4
output port            0         0         2         46
other and mixed        208       214       434       20
total                  2,679     971       4,023     1,369
====================== ========= ========= ========= =========

At the top the register-data cells sit at the spine's pin stage (667 before,
215 after), its mid stage (1,536 and 773), the hub (1,381 and 263) and the
register port (252 and 56). With 8 partitions the design holds 9,137 hold
cells where it held 25,455.

Scan hops at FF
---------------

``scripts/hold_breakdown.tcl`` on 200 hops a level, in ``shift`` at FF with
sign-off's derates and extraction (means in ps):

============================= ========= ========= ========= =========
figure                        partition partition top       top
                              before    after     before    after
============================= ========= ========= ========= =========
hops on one leaf buffer       113       193       109       176
clock cost of a hop           5.3       0.8       5.9       2.4
of it from the derates        3.4       0.4       4.8       1.9
hold cells per hop            0.4       0.0       1.2       0.1
slack                         16.6      15.3      27.7      16.2
slack without its hold cells  11.6      14.9      12.6      13.4
hops that need any delay      22        1         19        5
============================= ========= ========= ========= =========

A hop between two leaf buffers carries their skew and the derates of the
clock path below their common point, about 11 ps on average and up to 50 ps
at the top between the early and late trees; a hop on one leaf carries
neither. Stitching the chains again along the built tree put 97% of the
partition's hops on one leaf. Before, the top's hops on one leaf carried 0.8
hold cells each though none needed one: that was the 20 ps margin at global
route, which padded every flop-to-flop path.

Causes and fixes
----------------

- Scan hops: after the tree is built, each chain takes its flops leaf buffer
  by leaf buffer (the leaves in columns 20 um wide, the flops of a leaf in
  nearest-neighbour order). The first version reconnected a buffer that the
  last flop of a chain shared with its own fan-out, which moved 18 registers
  onto another flop's output; sign-off's equivalence check failed on it, and
  the walk back from the scan output now stops at such a buffer.
- Delay cells: hold repair may use HB2xp67 to HB4xp67, which the repair
  cells otherwise leave out with the platform's weak cells. At FF they give
  17 to 32 ps against 12 ps for BUFx2.
- Margins: the partition keeps 5 ps after the tree and at global route.
  The top's margin at global route is 10 ps, where 20 ps had taken about 2,000
  cells: with 5 ps sign-off had read 0.9 ps on the hops between the early and
  late trees, and with 10 ps it reads +3.6 ps.
- The spine's mid stage: its step from the pin stage (early tree) carries the
  57 ps between the trees and about 23 ps of derates on the unshared clock
  path, which clock to output covers only in part, so it keeps 773 cells
  for 216 bits. A tree of its own midway between the early and late trees was
  tried: hold cells stayed at 1,333 against 1,324, and the budgets' reference
  register moved onto that tree, which took 70 ps from the band outputs'
  setup at global route (-197 ps). It was dropped.
- Flow figures: the flow repairs hold at FF with the slow corner's clock
  derate (1.1235 against sign-off's 1.092) in the partition, and with its own
  derates per corner at the top.

Macro check derate and timing
-----------------------------

The macros' setup and hold checks now take the same further 10% as their
delays (hold 55 ps at every corner). All figures through macro pins, and the
power and drop, rest on the typical-only views and are estimates.

======================= ========= ========= ========= =========
figure                  partition partition top       top
                        before    after     before    after
======================= ========= ========= ========= =========
setup, worst mode, SS   +57.4 ps  +40.5 ps  +135.2 ps +124.2 ps
hold, worst mode, FF    +6.0 ps   +7.2 ps   +7.1 ps   +3.6 ps
static drop, worst rail 0.44%     0.41%     0.78%     0.69%
power (workload run)    24.1 mW   23.9 mW   199.2 mW  197.3 mW
cells                   29,161    27,486    18,408    16,074
mutants caught, all     27/30     28/30     27/30     27/30
mutants caught, control 15/20     15/20     18/20     18/20
======================= ========= ========= ========= =========

The partition's setup slack fell because its budgets changed: the routed
top took 607 ps to bring ``in_sample`` to group 7 and 611 ps for the
configuration bus of group 5, against 400 ps budgeted, and needed 804 ps
behind ``cfg_ack`` of group 7 against 800. The budgets are now those of the
design specification, section "Timing budget", and the partition's worst
path runs from ``cfg_addr`` into the record registers. The partition's RTL
check left 407 of 13,513 compare points (allpass state) on random cycles.

``scan_en`` is timed in ``shift`` at both levels. At the top its tree reaches
the farthest SE pin 2.05 ns after the pin at SS, inside the 7.7 ns that the
2 ns budget and the 10 ns shift cycle leave; the flow builds it by slew and
load repair, not as a balanced tree.

Not done or not checked
-----------------------

- The hold repair of the partition still times FF with the slow corner's
  clock derate; the top's scenes of its own were not brought to the
  partition.
- DRC is sampled (36 of 98 windows in the partition, 250 of 1,248 at the top).
- Flat timing of the top with the partition's netlist in all eight slots
  read setup +64.4 ps (func, SS) and hold +7.9 ps (FF, both modes); clock
  transition peaks at 49.0 ps in the partition and 50.7 ps at the top (SS).

Surviving mutants
-----------------

Partition 8, 23, 91, 96, 104, 107 and 108 and top 2, 7, 23, 99 and 106
survive. Each falls in a class that run record "Surviving mutants" traces to
the ports: the datapath clock gate held open or closed early after a stop
(partition 23 and 104, top 2), ``clear`` never set or ignored by the valid
shifts (partition 91 and 107, top 7, 99 and 106), the extra buffer write
(partition 96, top 23), the window reload at a delay of exactly 4.0 samples
(partition 108) and the staging register's inverted gate clock (partition 8).
The partition's ``out_slot`` survivor is gone with the port.

Release 1.2: partition power recovery
=====================================

Release 1.2 takes power and cells out of ``channel_group`` at the abstract of
release 1.0, so that the routed release 1.1 top takes the new partition in
all eight slots (plan: "Power and area recovery in the partition, release
1.2"). The recovered partition has its own configuration,
``channel_group_lp1``, and its layout is built in ``build/channel_group_lp1``
from a patched copy of the RTL. Its final DEF (sha256 6e1d9075ca05) gave
SIGNOFF PASS with ``--record``, 30 passed, ``frozen`` and the goals included:
18.40 mW on the workload against 23.90 mW, and 25,851 logic cells against
27,486, with setup +40.2 ps at SS and hold +7.1 ps at FF. ``make`` still
builds the release 1.0 partition, the release 1.0 top and the release 1.1
top from the same inputs, which no file of this work touches.

Breakdown of release 1.0
------------------------

The breakdown comes from ``scripts/power_breakdown.py`` on the release 1.0
partition's final netlist and its sign-off power run (``power/instances.tsv``
and the workload activity): 56,033.75 ns of the testbench's workload run at
TT in ``func``, with the macros' fixed adders of the partition limits (1.5 mW
a register file, 0.8 mW the record memory). The script gives each cell a unit
by its hierarchical name, or by the units of the cells it drives, and its
class by its cell and the name that the layout step gave it. Clock buffers
above the leaves serve all units and stand in a row of their own.

.. list-table:: Power by unit (mW; cells without the macros)
   :header-rows: 1

   * - unit
     - cells
     - clock buffers
     - clock gates
     - flops
     - combinational logic
     - hold cells
     - repeaters
     - macros
     - total
   * - group input
     - 147
     - 
     - 
     - 0.050
     - 0.011
     - 0.015
     - 0.001
     - 
     - 0.077
   * - delay buffers
     - 2,898
     - 0.262
     - 
     - 0.939
     - 0.171
     - 0.073
     - 0.145
     - 11.661
     - 13.251
   * - Farrow interpolators
     - 7,059
     - 0.140
     - 
     - 0.540
     - 0.843
     - 0.003
     - 0.198
     - 
     - 1.723
   * - allpass sections
     - 5,381
     - 0.291
     - 
     - 1.059
     - 0.576
     - 0.003
     - 0.112
     - 
     - 2.042
   * - carrier rotators
     - 4,917
     - 0.078
     - 
     - 0.271
     - 0.647
     - 0.001
     - 0.158
     - 
     - 1.154
   * - parameter ramps
     - 3,969
     - 0.343
     - 
     - 1.350
     - 0.181
     - 0.019
     - 0.041
     - 
     - 1.935
   * - record queue
     - 2,008
     - 0.070
     - 0.004
     - 0.110
     - 0.001
     - 0.003
     - 0.001
     - 3.081
     - 3.270
   * - configuration
     - 877
     - 0.036
     - 0.001
     - 0.127
     - 0.001
     - 0.000
     - 0.001
     - 
     - 0.166
   * - group output
     - 178
     - 
     - 
     - 0.065
     - 0.008
     - 0.000
     - 0.025
     - 
     - 0.098
   * - partition top
     - 12
     - 
     - 
     - 
     - 
     - 
     - 0.003
     - 
     - 0.003
   * - clock trunk (shared)
     - 40
     - 0.185
     - 
     - 
     - 
     - 
     - 
     - 
     - 0.185
   * - total
     - 27,486
     - 1.406
     - 0.006
     - 4.512
     - 2.438
     - 0.117
     - 0.684
     - 14.742
     - 23.904


.. list-table:: Power by class (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock buffers
     - 196
     - 0.406
     - 1.000
     - 0.001
     - 1.406
   * - clock gates
     - 17
     - 0.005
     - 0.001
     - 0.000
     - 0.006
   * - flops
     - 4,359
     - 4.204
     - 0.295
     - 0.012
     - 4.512
   * - combinational logic
     - 18,504
     - 1.230
     - 1.188
     - 0.019
     - 2.438
   * - hold cells
     - 1,018
     - 0.059
     - 0.057
     - 0.001
     - 0.117
   * - repeaters
     - 3,392
     - 0.163
     - 0.518
     - 0.004
     - 0.684
   * - macros
     - 3
     - 10.536
     - 0.019
     - 0.387
     - 10.942
   * - macros' fixed adders
     - 
     - 
     - 
     - 
     - 3.800
   * - total
     - 27,486
     - 16.604
     - 3.077
     - 0.423
     - 23.904

Flops behind a clock gate: 4,119 of 4,359 (94.5%).


Of the 4,359 flops, 4,119 (94.5%) sit behind a clock gate, 3,287 of them
behind the datapath gate, whose enable is high on 97.4% of the workload, and
832 behind the record queue's staging gates, open on 0.01%. Only 225 flops
toggle on under 1% of the cycles outside those gates (configuration 130,
parameter ramps 46, delay buffers 38), worth 0.21 mW in all, so flop gating
has little left to take.

The lines that the changes attack:

* Macros, 10.94 mW of view energy. The macro views charge 1.345 pJ on every
  rising and falling edge of each clock pin, whatever the enables do. Each
  register file's write clock rose 778.9 times a microsecond while its write
  enable was high on 24.3% of the cycles, and the record memory's clock rose
  800 times a microsecond, on the ungated core clock, while its access enable
  was high on 0.16% of the cycles.
* Repeaters, 3,392 cells and 0.68 mW, of which 3,272 were left by the early
  repair pass of the timing-driven placement.
* Combinational logic and repeaters in LVT and SLVT where the paths have
  slack: the kit's RVT cells take 16 to 26% less internal energy at TT.

Changes
-------

P1, macro clock gates (``recovery/macro_clock_gates.patch``). Each register
file's write clock passes a clock gate enabled by its write enable, and the
record memory's clock one enabled by its access enable, each with
``scan_en`` as its test enable. Each wrapper asserts in simulation that its
gated clock rises only with its enable, so that a gate held open, which the
memory models ignore, fails the testbench. The tree stage hangs each gate on
the net that feeds the nearest leaf buffer, beside its macro, as the macro
buffers of release 1.0 are; the gate is the 8x LVT cell, whose edge into the
macro pin meets the 60 ps clock transition at SS.

P3, placement repair. The timing-driven placement keeps none of its own
repairs, and repair after the placement, after the tree and at global route
adds what timing needs.

P4, power recovery at global route. Cells off the critical paths take
smaller sizes and the RVT flavour with 10 ps of setup in hand; flops, clock
gates, the tree, hold cells and the 6,243 cells between the ports and their
registers are held. Hold is repaired after it with the release margin of
5 ps.

The flow's guard bands are those of release 1.0: 10 ps of setup after the
tree, 5 ps at global route and 5 ps of hold at both.

Each step was judged after the tree and at global route, and the power of
the finished layouts by the sign-off power check alone
(``--only power,slack``):

============================================ ======== ======== ======== ======== ======== ==========
layout                                       cells    setup ps cells    setup ps sign-off power mW
                                             tree     tree     route    route    setup ps
============================================ ======== ======== ======== ======== ======== ==========
release 1.0                                  27,138   32.4     27,486   37.4     40.5     23.90
P1, late placement repair only               26,522   21.5
P1 and P3                                    25,475   27.7     25,967   29.5              18.59
P1, P3, P4 at 15 ps (taken back)             25,475   27.7     25,937   20.5
P1, P3, P4 at 5 ps                           25,475   27.7     25,823   10.1     19.0     18.35
P1, P3, P4 at 10 ps                          25,475   27.7     25,813   19.9     28.7     18.36
P1, P3, P4 at 10 ps, flops free              25,475   27.7     25,586   24.4     29.9     18.13
release 1.2: P1, P3, P4 at 10 ps, release    25,423   24.8     25,851   29.5     40.2     18.40
pins, port cones held
============================================ ======== ======== ======== ======== ======== ==========

The late placement repair alone still added 214 um2 of buffers and left
2,585 repeaters, and setup after the tree fell to 21.5 ps. With no placement
repair, repair of the finished placement added 1,293 buffers in 890 nets and
the tree kept 27.7 ps. The placement no longer hands synthesis's SLVT cells
back to LVT (4,129 stayed, against 98 in release 1.0), which P4 then moves to
RVT where the slack allows. Recovery with the flops free saved another
0.23 mW and 227 hold cells but moves every flop's timing; it was left out, as
the plan keeps the flops' flavour. The last row keeps the release pins (see
below) and holds the port cones through recovery.

Result
------

.. list-table:: Power by unit, release 1.0 and release 1.2 (mW; macros in their units)
   :header-rows: 1

   * - unit
     - cells 1.0
     - cells 1.2
     - mW 1.0
     - mW 1.2
     - change
   * - group input
     - 147
     - 166
     - 0.077
     - 0.080
     - +0.003
   * - delay buffers
     - 2,898
     - 2,664
     - 13.251
     - 10.048
     - -3.203
   * - Farrow interpolators
     - 7,059
     - 6,538
     - 1.723
     - 1.641
     - -0.082
   * - allpass sections
     - 5,381
     - 5,009
     - 2.042
     - 1.996
     - -0.046
   * - carrier rotators
     - 4,917
     - 4,701
     - 1.154
     - 1.109
     - -0.045
   * - parameter ramps
     - 3,969
     - 3,808
     - 1.935
     - 1.951
     - +0.016
   * - record queue
     - 2,008
     - 1,845
     - 3.270
     - 1.090
     - -2.180
   * - configuration
     - 877
     - 886
     - 0.166
     - 0.178
     - +0.012
   * - group output
     - 178
     - 181
     - 0.098
     - 0.101
     - +0.003
   * - partition top
     - 12
     - 9
     - 0.003
     - 0.003
     - +0.000
   * - clock trunk (shared)
     - 40
     - 44
     - 0.185
     - 0.199
     - +0.014
   * - total
     - 27,486
     - 25,851
     - 23.904
     - 18.397
     - -5.507

.. list-table:: Power and cells by class, release 1.0 and release 1.2 (mW)
   :header-rows: 1

   * - class
     - cells 1.0
     - cells 1.2
     - mW 1.0
     - mW 1.2
     - change
     - internal 1.0
     - internal 1.2
   * - clock buffers
     - 196
     - 191
     - 1.406
     - 1.393
     - -0.013
     - 0.406
     - 0.418
   * - clock gates
     - 17
     - 20
     - 0.006
     - 0.014
     - +0.008
     - 0.005
     - 0.009
   * - flops
     - 4,359
     - 4,359
     - 4.512
     - 4.560
     - +0.048
     - 4.204
     - 4.196
   * - combinational logic
     - 18,504
     - 18,713
     - 2.438
     - 2.411
     - -0.027
     - 1.230
     - 1.258
   * - hold cells
     - 1,018
     - 925
     - 0.117
     - 0.096
     - -0.021
     - 0.059
     - 0.055
   * - repeaters
     - 3,392
     - 1,643
     - 0.684
     - 0.474
     - -0.210
     - 0.163
     - 0.140
   * - macros
     - 3
     - 3
     - 10.942
     - 5.649
     - -5.293
     - 10.536
     - 5.242
   * - macros' fixed adders
     - 
     - 
     - 3.800
     - 3.800
     - +0.000
     - 
     - 
   * - total
     - 27,486
     - 25,851
     - 23.904
     - 18.397
     - -5.507
     - 16.604
     - 11.317


The macro view energy fell from 10.94 to 5.65 mW: the register files' write
clocks now rise 194.3 times a microsecond and the record memory's clock 1.3
times. The cells' own power, without the macros, fell from 9.16 to 8.95 mW
(goal: no higher than 9.16); flops rose by 0.05 mW, since they keep LVT and
the restitched chains differ. The three new gates and their enables draw
8 uW. The saving of P1 is what the typical-only macro views charge for idle
clock edges, so, like every macro figure of the partition, it is an estimate.

Worst paths, from the sign-off timing reports (``func``):

======= ====== ====== ============================================================= ========
release corner check  path                                                          slack ps
======= ====== ====== ============================================================= ========
1.0     SS     setup  ``cfg_addr[6]`` to ``u_config.record_high[16]``               +40.5
1.2     SS     setup  ``cfg_addr[2]`` to ``u_config.record_high[13]``               +40.2
1.0     SS     hold   ``u_ramp.delay_ring[3][1]`` to ``u_records`` staging word     +25.1
1.2     SS     hold   ``u_ramp.delay_ring[1][37]`` to ``u_ramp.delay_ring[2][36]``  +25.4
1.0     FF     setup  ``cfg_addr[6]`` to ``u_config.record_high[28]``               +296.5
1.2     FF     setup  ``u_config.cfg_rdata[21]`` to ``cfg_rdata[21]``               +283.9
1.0     FF     hold   ``u_rotator.real_top[6]`` to ``u_rotator.result_i[5]``        +7.2
1.2     FF     hold   ``u_ramp.delay_ring[1][37]`` to ``u_ramp.delay_ring[2][36]``  +7.1
======= ====== ====== ============================================================= ========

The same paths bound the ``shift`` mode at FF; shift setup keeps 5.2 ns.

The sign-off mutant draw of the 1.2 configuration left the seven survivors
of release 1.0 (8, 23, 91, 96, 104, 107, 108; run record "Closure at the
fixed outlines") and none in the new gates. The four faults of the
configuration were each caught: a write gate held closed, a write gate held
open (by the wrapper's assertion), the record memory's gate held open (by
the assertion) and the record memory's gate opened by writes alone. The
memory wrappers of the two releases gave the same read data on 400,000
random cycles each, with the scan enable held and toggled
(``scripts/compare_wrappers.py``).

.. image:: channel_group_lp1.png
   :width: 600

The routed 1.2 partition, the register files in the south-west and the
record memory on the south edge, as in release 1.0.

The abstract and the top
------------------------

The floorplan copies every signal pin's shape from the release 1.0 final
DEF, and the frozen check holds ports, pins, pin order and outline against
it. The partition's LEF view is byte for byte that of release 1.0.

The timing views moved. Against release 1.0, pin by pin and corner by corner
(``make compare-views``), 1,031 table entries move against the top by more
than 2 ps: clock-to-output at ``out_band[0]`` grows by up to 259 ps at SS,
setup at the inputs by up to 125 ps, hold requirements by up to 14.5 ps at FF
(``cfg_wdata[15]``) and minimum clock-to-output shrinks by up to 10 ps
(``scan_out[1]``); the clock tree paths moved by 2.5 to 5.6 ps. It comes
from the placement without its early repair rather than from P4: an earlier
layout whose recovery had changed no cell moved as much (921 entries, up to
232 ps). All of it lies within the partition's port budgets, which the
partition's sign-off holds. The top decides what the moves cost:
the release 1.2 top, the release 1.1 layout with the new views, GDS and run
in all eight slots, gave SIGNOFF PASS with ``--record``, 30 passed: setup
+79.5 ps (release 1.1: +124.3 ps), hold +9.3 ps (+3.7 ps), power 153.3 mW
(197.4 mW), drop 0.66% on VDD and 0.60% on VSS. Flat timing with the 1.2
partition's netlist and parasitics in every slot reads setup +48.3 ps
(``func``, SS; release 1.1: +64.4 ps) and hold +7.5 ps (FF, both modes;
+7.9 ps). The top's tightest hold of release 1.1, ``scan_in[1]`` into group
0, gained: the chain head's hold requirement fell by 15 to 18 ps. No top ECO
was needed.

The sign-off mutant draw at the top left five survivors (2, 8, 23, 99, 106),
in the classes of release 1.0's top survivors (run record "Closure at the
fixed outlines"): the datapath gate held open, ``clear`` ignored by the
valid shifts, and the extra buffer write, which the write gate now passes
as a write of an unused word.

What failed on the way
----------------------

* The first recovered layout placed its pins again with the release script,
  and 137 of 148 pins came out elsewhere; the top's wires would have ended
  beside them. The hand-off's check of the top's database against the
  partition's LEF found it. The floorplan now copies the release pins.
* Power recovery called after a setup repair of the same session changed no
  cell, and with 15 ps of margin on a route with 18 ps of slack it took its
  changes back. It now runs first at global route, at 10 ps.
* The sign-off RTL reader refuses ``$error`` in the wrappers' assertions; the
  first whole run of the configuration failed ``rtl`` and ``mutants`` on it.
  The assertions now stand outside synthesis.
* The first formal proof of the two wrappers mapped both memories to flops
  (about 33,000) in a bit-level miter: the register file's wrapper was
  proved, the record memory's was undecided after 20 minutes. The proof
  that stands (``make prove-wrappers``) keeps the memories as arrays and
  compares them at one free probe address, with the clock gate's latch
  modelled and the clock and every input free at every step. Induction
  closes for both wrappers in about 2 s each, and the script finds a
  counterexample in each of four faulty wrappers (write clock gated by the
  read enable, the gate's latch left out, the record gate enabled by the
  write, the record memory's enable tied high).

* The first CI run of the release 1.2 commits failed after 74 minutes: the
  equivalence check of the placed release 1.0 partition, which CI rebuilds,
  found no answer within its hour, on inputs that it had proved in 34 to
  42 s on this machine. Its unguided search depended on the thread count
  and on the run (4 threads found no answer in 30 minutes). Both placed
  checks now take the synthesis stages as hints, as the synthesized
  netlist's check does, and prove in 12 to 21 s at 1 to 8 threads;
  ``tools/README.rst`` has the excerpt and the runs.

Continuous integration now runs the source, testbench, coverage and mutant
checks of both 1.2 configurations beside the earlier ones; a rehearsal on a
fresh clone of commit 4a7f0e4 with an empty home folder passed in 16 min
34 s, and one of commit 21eaa60, with the guided placed checks, in 14 min
52 s. ``make handoff handoff-check`` built and read back the views of the
1.2 partition and the 1.2 top; the models agree with the routed layouts
within 4.62 ps late and 0.28 ps early in the partition and 6.43 ps late and
0.48 ps early at the top.

Not checked here: DRC ran on the sign-off sample of windows (36 of the
partition's 98), and a second draw (``--only drc --seed 2``) passed too. A
whole-die run of the platform's deck on the 1.2 partition (``make
drc-whole-die``) did not finish: in its hierarchical mode the deck spent over
30 minutes on one gate rule on one thread and was stopped, and a copy in
tiles of 25 um on four threads ran 3 h 51 min (897 CPU minutes) without a
result and was stopped too, so the script's verdict was never reached (the
script, its test and its make target were taken out after release 1.2). LVS
traces metal to pins only, and macro power and paths through macro pins rest
on typical-only views.

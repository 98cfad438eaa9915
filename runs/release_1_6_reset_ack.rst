Release 1.6: the acknowledge under a core reset
===============================================

Every delivered top acknowledged a register access while the core was in
reset, when ``rst_core_n`` fell after the access had been executed and
before ``reg_ack`` rose. This record gives the fault, the mend, the test
that shows it, the three tops laid out again with it, and their sign-off.

The fault
---------

``reg_ack = ack_held & core_ready_reg & reg_reset_n``. ``ack_held`` is set
from ``done_seen``, which is ``core_done`` through its own three-stage
synchronizer on clk_reg, and ``core_ready_reg`` is the core logic's reset
state through a second, independent one. The core reset does not clear
``core_done``. With the request taken at clk_reg edge R, the core executes
the access in the clk_core cycle that starts at the fourth clk_core edge
after R, and the acknowledge rises 16 to 31 clk_core cycles after R (18 to
36 at 1.111 ns). A core reset that falls in between lets the done level
reach clk_reg before the reset state does: ``reg_ack`` rose one or two
clk_reg edges after ``rst_core_n`` fell, stayed high one or two cycles, fell
when the synchronized reset state fell, and rose a second time for the same
access once the core was out of reset. A reset that falls before the
execution behaves as specified, and the access runs once either way.
Reordering the two synchronized levels cannot mend it, because the reset may
fall at any time before the acknowledge rises.

The mend
--------

``reset_ack/register_port.patch`` gives the register port the
``rst_core_n`` pin and a reset synchronizer of it on clk_reg,
``u_register_port.u_core_reset_reg``. Its registered output falls at the
first clk_reg edge after the pin falls and rises at the fourth after it
rises; it joins the AND of ``reg_ack``. ``ack_held`` keeps its value, so the
acknowledge of an access executed before the reset comes after the reset
ends, and every term of the AND is a clk_reg register, so ``reg_ack``
changes only at clk_reg edges. In ``test_mode`` the pin passes the
synchronizer, as at the other three. The same patch applies to the
sources of all three tops.

A first form took the synchronizer's unregistered output, so that
``reg_ack`` would fall with the pin. In simulation of all three tops the
bench's ``reset_sweep`` run failed on it six times each ("reg_ack changed
away from a clk_reg edge"), and the new test failed too: an acknowledge that
had risen just before the reset was withdrawn before a host that samples at
clk_reg could see it, and was given again after the reset ("core reset 33
cycles into a write: 2 rising edges of reg_ack, 1 withdrawn"). That form
was dropped before any layout was signed off.

What the registered form leaves: a fall of ``rst_core_n`` within the
synchronizer's resolution time of a clk_reg edge can be taken at the next
edge, so an acknowledge that rises at that very edge can show for one
cycle. That is the same as a reset falling just after the edge.

The test
--------

The test was written from the specification's "Resets" and the interface's
"Register port protocol" by another author than the RTL's, into each top's
bench copy (``reset_ack/bench_32.patch``, ``bench_900.patch``,
``bench_16.patch``, the same text). For each clk_core cycle k from the
execution (k = 4 after R) on, it waits eight idle clk_reg cycles, starts a
``GROUP_RUN`` write through the bench's host, which holds ``reg_req`` until
it sees ``reg_ack``, and drops a 40 ns core reset a quarter cycle into
cycle k. It fails if ``reg_ack`` rises between the reset's fall and the
fourth clk_core edge after the pin rises, if the write sees other than one
rising edge of ``reg_ack``, if an acknowledge is withdrawn while the request
is high, or if ``GROUP_RUN`` reads other than 0 or the written value (0 if
the write was acknowledged before the reset). The sweep ends at the second
reset in a row that falls after the acknowledge: cycles 4 to 34 at 1.25 ns
and 4 to 38 at 1.111 ns, about 11 to 14 us simulated, about a second of wall
time. The sign-off allows twelve runs a bench and the benches have twelve,
so the test runs at the end of the ``reset_sweep`` run; ``+test=reset_ack``
runs it alone.

============ =============================================== ==================
top          before the mend (simulator, +test=reset_ack)    with the mend
============ =============================================== ==================
32-channel   17 mismatches, resets 16 to 32 cycles after R;  every run of the
             first "reg_ack rose 20.262 ns after rst_core_n  json passes
             fell, with the core in reset"
900 MHz      19 mismatches, 18 to 36 cycles after R          every run passes
derivative   17 mismatches, 16 to 32 cycles after R          every run passes
============ =============================================== ==================

With the test moved into ``reset_sweep``, that run on the 32-channel top
gave BENCH PASS with the mend and 17 mismatches without it. In sign-off the
planted fault ``ack_unmasked_in_core_reset`` (the mask taken out of the AND)
is caught by that run in each top, for example on the derivative
"MISMATCH reset_sweep: reg_ack rose 20.262 ns after rst_core_n fell, with
the core in reset".

Constraints and crossings
-------------------------

The new synchronizer's clears are reached from ``rst_core_n`` within the
existing bound from the reset pins to every register (1.25 ns, 1.111 ns in
the 900 MHz grade), and hold is left to the synchronizers; no path runs from
the pin to ``reg_ack``. The SDC of each top names the path. The crossing
entries list the new stages under the reset scheme in both modes and say
where the done level and the core's reset state meet. A first draft gave
the register behind the new synchronizer a functional-mode entry of its own;
sign-off's crossing check failed it ("matches no crossing that an earlier
entry has not taken"), because the check takes ``rst_core_n``, timed on
clk_core, into the clk_core register alone in that mode, as it does
``rst_reg_n`` into the clk_reg one. The explanation now stands in the
functional entry of ``rst_core_n``, and the shift entry lists both
registers.

Layouts
-------

Each top was laid out once more from its mended sources. The first
attempts of the 32-channel and 900 MHz tops failed checks, and each fault was
mended in the flow before the final sign-off:

- The 32-channel top's first layout took the release 1.0 top's stages
  unchanged. Their pin placement follows the netlist, and an early sign-off
  run of that layout failed its frozen check with 405 pins moved and 339
  changes of pin order. The floorplan now copies the release 1.0 top's pin
  shapes, as the 900 MHz grade's does, and the frozen check passes.
- Sign-off of the 32-channel top's next layout found one hold miss in
  shift, ``scan_en`` to ``u_register_port.access_offset[6]``'s SE pin,
  -10.4 ps at SS and -7.9 ps at FF. The release 1.0 stages repair hold in
  the functional constraints only; the top now takes the derivative's hold
  stage on the routed database, in both modes with a 10 ps margin, which
  added or resized 182 cells and routed 357 nets again. That layout gave
  SIGNOFF PASS (31 passed, setup +126.2 ps, hold +10.1 ps), but the
  project's own clock transition check then failed on it: 62.1 ps at SS at
  the inputs of four leaf buffers on ``clknet_5_7__f_clock_late_out``,
  whose BUFx16f drives 14 leaf buffers, five of them 70 um north of it.
- The release 1.0 tree script has no repair of clock nets. The 32-channel
  top now takes it with the derivative's repair (a stronger driver, or a
  split of the net once the driver is the strongest). With the derivative's
  settings, 54 ps on the placement's estimate, three rounds and the copy
  placed at the loads it takes, the copy's input was left at 63.7 ps after
  routing. The repair now starts at 50 ps, runs up to six rounds and places
  the copy halfway between the driver and its loads: 57.8 ps at SS, 44.3 ps
  at TT and 43.5 ps at FF. But the layer check then failed on this layout:
  0.6 um of M2 outside pin access on the trunk net
  ``clknet_4_5_0_clock_late_out``, whose BUFx4f driver stands beside two of
  its three loads, one of them a copy that the repair made. No further
  layout was made for it in this round; the next layout mended it (run
  record "Release 1.6: the 32-channel top's clock trunk on M6 and M7").
- The 900 MHz top's first layout passed sign-off (31 passed, setup
  +82.5 ps, hold +10.6 ps, 170.02 mW) but failed the own clock transition
  check with 80.2 ps at SS at the input of
  ``clkbuf_6_15__f_clock_late_out_split2``, a copy that the spare top's
  repair had placed at the loads it took. The same change as above (50 ps,
  six rounds, the copy halfway) first stopped the stage on a one-load net,
  and with such nets left alone it left 80.1 ps: the copy sat on the
  driver's input net, which then ran 168 um from a CKINVDCx14 that the list
  of buffer sizes does not replace. The
  repair now puts a repeater of the same size halfway between the driver
  and the farther half of its loads, driven by the net itself: 58.2 ps at
  SS, 54.1 ps at TT, 52.7 ps at FF, and the trunk layers pass.

The derivative's floorplan copies the pins of release 1.5's floorplan,
which make rebuilds from release 1.5's sources; the pin table written from
that floorplan is the committed release 1.5 table, line for line. The
900 MHz top's floorplan copies the release 1.0 pins, as the spare top's
does, and its spare modules stand at the spare top's sites.

The earlier layouts were rebuilt in the same tree and came out byte for byte
equal to their recorded final DEFs: d8e6dd3f (release 1.0 partition),
183634f4 (release 1.0 top), 6e1d9075 (release 1.2 partition), 94c60bf4 and
5513121f (900 MHz grade), 60321391 and d68d93b0 (spare base). The partitions
under the mended tops are release 1.2's and the spare one, unchanged;
``channel_group_lp1`` and ``channel_group_900_spare`` gave SIGNOFF PASS again
(31 passed each) for the tops' level checks.

Sign-off
--------

Each delivered top gave SIGNOFF PASS with ``--record`` on its final layout
of this round (the 32-channel top from commit 6ea2f0b, the 900 MHz top from
commit 87285f7, the derivative from commit d759d51; figures in
``runs/signoff.csv``)::

    propagation_emulator_lp1
    PASS  frozen       4 of 4 items passed, 356 s
    PASS  bench        16 of 16 items passed, 519 s
    PASS  crossings    12 of 12 items passed, 600 s
    PASS  slack        42 of 42 items passed, 741 s
    PASS  drc          3 of 3 items passed, 3269 s
    PASS  faults       5 of 5 items passed, 320 s
    SIGNOFF PASS propagation_emulator_lp1: 31 passed; not applicable: antenna, rebuilt, record

    propagation_emulator_900_metal_eco
    PASS  frozen       4 of 4 items passed, 398 s
    PASS  bench        16 of 16 items passed, 669 s
    PASS  slack        42 of 42 items passed, 724 s
    PASS  crossings    12 of 12 items passed, 789 s
    PASS  drc          3 of 3 items passed, 3892 s
    PASS  faults       7 of 7 items passed, 417 s
    SIGNOFF PASS propagation_emulator_900_metal_eco: 31 passed; not applicable: antenna, rebuilt, record

    propagation_emulator_16
    PASS  slack        42 of 42 items passed, 132 s
    PASS  crossings    12 of 12 items passed, 159 s
    PASS  bench        16 of 16 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1870 s
    PASS  faults       5 of 5 items passed, 356 s
    SIGNOFF PASS propagation_emulator_16: 30 passed; not applicable: frozen, antenna, rebuilt, record

==================================  ==================  ==================  ==================
figure                              32-channel top      900 MHz top         derivative
==================================  ==================  ==================  ==================
setup at SS (before this round)     +113.1 ps (+79.5)   +79.7 ps (+82.5)    +42.9 ps (+119.1)
hold at FF                          +10.2 ps (+9.3)     +10.1 ps (+10.6)    +9.8 ps (+9.9)
power on the workload at TT         153.35 mW (153.31)  170.07 mW (170.03)  77.38 mW (77.32)
static drop, worst rail             0.747% VSS (0.66)   0.641% VSS          0.974% VSS (0.589)
top cells (final summary)           16,524 (16,171)     17,765 (18,075)     9,861 (9,910)
frozen ports, pins, order, outline  0 changes           0 changes           (pins copied)
coverage, lines and branches        99.9%, 99.8%        99.9%, 99.8%        99.9%, 99.8%
mutants caught, all and control     27/30, 18/20        27/30, 18/20        27/30, 19/20
planted faults caught               5 of 5              7 of 7              5 of 5
==================================  ==================  ==================  ==================

The first full run of the 32-channel top's final layout ended SIGNOFF FAIL
with 30 passed: its five fault runs exited with status 143, because a
command that stopped the CI rehearsal's sign-off runs of this machine by
their ``--only`` option also stopped the fault check's own runs. The run was
made again whole.

The worst setup path of the derivative is now the core reset synchronizer's
last stage to ``band_valid[0]`` (+42.9 ps), the output gate that drops the
band outputs with the pin; its worst register path has +178.9 ps. The path
runs from the synchronizer's last stage through a chain of repeaters to the
east pins. Release 1.5's layout, whose worst path had +119.1 ps, was not
rebuilt here to compare the placements. The worst
paths of the other two tops are register paths (``u_band_combiner`` and the
input spine's epoch to group 7). The derivative's worst drop moved to a clock
buffer of the early tree at (307.3, 90.7) um, 0.974% against the top's share
of 2.0%. Every mutant that survives lies in the partition's release 1.0
logic (``group_config``, ``parameter_ramp``, ``delay_buffer``,
``group_output``), as in the earlier releases; none lies in the register
port.

Own scripts
-----------

On the final layouts, in the working tree:

- 32-channel top (``make own-checks-lp1``): scan shift through the top's 18
  chains and the partition's 2, the four-state reset check 30 of 30, flat
  timing in both modes at SS, FF and TT (setup +48.3 ps, hold +7.5 ps at
  worst), SLVT 0.06% of the top and 2.35% of the design, the partition's
  and the top's floorplan checks, the partition's clock checks, the top's
  clock transition (57.8 ps at SS, 44.3 ps at TT, 43.5 ps at FF), the
  memory wrappers' comparison (400,000 cycles each, no difference) and
  proof, and the view comparison's test pass. The top's trunk layer check
  fails: 0.6 um of M2 outside pin access on ``clknet_4_5_0_clock_late_out``
  (above; mended in the next layout).
- 900 MHz top (``make own-checks-metal-eco``): all pass. Scan shift through the top's 18 chains
  and the partition's 2, reset check 30 of 30, flat timing setup +24.4 ps
  (SS) and hold +7.9 ps (FF) at worst, SLVT 0.90% of the top and 1.28% of
  the design, floorplan targets 9 of 9, trunks on M6 and M7 only, clock
  transition 58.2 ps at SS, 54.1 ps at TT, 52.7 ps at FF, spare field (1,443
  of 17,765 cells, worst reach 16.06 um).
- Derivative (``make own-checks-16``): all pass. Scan shift through ten
  chains, reset check 26 of 26, flat timing setup +48.3 ps and hold
  +7.5 ps, SLVT 1.03% of the top (0.16% in release 1.5) and 2.41% of the
  design, drop split 0.400% + 0.974% = 1.374% against 0.9%, 2.0% and 3%,
  floorplan check and its test, trunks on M6 and M7 only, clock transition
  46.3 ps at SS, spare field (585 of 9,861 cells, worst reach 16.45 um).
- Release 1.0 (``make own-checks``, now on release 1.0 of both levels with
  the repository's reset bench): none failed. The spare-field test passed
  (38 items).
- Drop split (``scripts/ir_split.py`` on the sign-off reports): 32-channel
  top 0.400% + 0.747% = 1.147%, 900 MHz top 0.315% + 0.641% = 0.956%,
  against 0.9%, 2.0% and 3%; both pass.

Not run in this round: the own scripts of release 1.3 and of the spare
base, whose layouts came out byte for byte equal; the hand-off views; and
``make signoff`` to its end (its layout step ran in a fresh clone of commit
c5561f4 and rebuilt the eight layouts that did not change after it byte for
byte, among them the derivative's final DEF 80d13a7c, and was stopped
there).

Whole sign-off of both levels, third runs
=========================================

After the slew ECO (run record "Top slew ECO on the routed database") and the
partition's supply pins in pieces (run record "Top drop with the partition's
pins in pieces"), the partition was routed again and both levels had a whole
run of the sign-off command with ``--record``, the partition first, since the
top takes the partitions' power and its levels check from the partition's
run. Both gave SIGNOFF PASS with an empty pending list, and their figures
stand in ``runs/signoff.csv``. The partition's run took 9 minutes and the
top's 25 minutes, on eight cores each.

Top verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 228 s
    PASS  crossings    6 of 6 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  gatesim      20 of 20 items passed, 231 s
    PASS  rtl          7 of 7 items passed, 245 s
    PASS  placement    4 of 4 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  corners      11 of 11 items passed, 289 s
    PASS  slack        42 of 42 items passed, 289 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  constrained  19 of 19 items passed, 416 s
    PASS  clocks       16 of 16 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 418 s
    PASS  sdc          23 of 23 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 458 s
    PASS  grid         7 of 7 items passed, 475 s
    PASS  macros       7 of 7 items passed, 589 s
    PASS  routing      6 of 6 items passed, 698 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS propagation_emulator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Partition verdict line::

    SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================= ================ ======================
figure                            channel_group    propagation_emulator
================================= ================ ======================
setup slack, worst mode (SS)      +57.4 ps         +135.2 ps
hold slack, worst mode (FF)       +6.0 ps          +7.1 ps
static drop, worst rail           0.44% of 0.9%    0.78% of 2.0% (VSS)
power (workload run)              24.1 mW          199.2 mW
mutants caught, all and control   27/30, 14/20     26/30, 18/20
router violations, DRC markers    0, 0             0, 0
================================= ================ ======================

What these runs left out or only estimated, as their notes say:

* DRC ran on a sample of windows, 36 of the partition's 98 and 230 of the
  top's 1,150. Markers in rules that stock blocks break too (12,252 and
  122,226) are not judged.
* LVS traced metal and vias to the cells' pins, with no device extraction,
  since the kit has no LVS deck, and the top traced to the partitions' pins
  without checking inside them.
* The top's rtl check proved all but 98 of 5,594 compare points; those 98,
  bits of the band combiner's adder tree, rest on 20,000 random cycles.
* The crossing of ``rst_core_n`` is listed with its reason and not verified.
* Macro timing and power rest on typical-only macro views; glitch power is
  left out.
* Mutants that survived (9 in the partition's draw, 6 in the top's) had no
  test that caught them; run record "Surviving mutants" follows them up.

The project's own scripts ran on the same layouts (``make own-checks``):
scan shift through all 18 chains of the top (and both of the partition),
the four-state reset check (29 items), flat timing in both modes at SS, FF and
TT (worst setup +49.9 ps and hold +6.4 ps, both func), the SLVT share (0.14%
for the whole design of 251,696 cells), clock slew at every tree pin (top
51.5 ps, partition 49.4 ps, at SS), trunk layers (M6/M7 at the top, M5/M6 in
the partition), both floorplan checks, and the drop split (0.44% + 0.78% =
1.22% against 3%).

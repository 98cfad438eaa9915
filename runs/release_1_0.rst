Release 1.0 sign-off
====================

Both levels were run with ``--release`` on the release layouts, the layouts
of run record "Closure at the fixed outlines" (built from commit 6821b41).
A release run allows nothing on the pending list, counts no extra bench and
compares its main figures with ``runs/signoff.csv``. The partition ran at
commit 7ad88a2 and the top at 398a942, whose only change since is the bound
on ``scan_en`` in the top's shift SDC (set once the netlist holds scan
flops), which the top's run read. Both passed, and the record check found
every figure within 2% of the recorded runs.

Verdict lines::

    SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS propagation_emulator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================= ================ ======================
figure                            channel_group    propagation_emulator
================================= ================ ======================
setup slack, worst mode (SS)      +40.5 ps         +124.2 ps
hold slack, worst mode (FF)       +7.2 ps          +3.6 ps
static drop, worst rail           0.41% of 0.9%    0.69% of 2.0% (VDD)
power (workload run), estimate    23.9 mW          197.3 mW
die area                          9,603 um2        118,249 um2
cells                             27,486           16,074
mutants caught, all and control   28/30, 15/20     27/30, 18/20
coverage, lines and branches      99.9%, 99.8%     99.9%, 99.8%
router violations, DRC markers    0, 0             0, 0
================================= ================ ======================

The top's run took 32 minutes on six cores beside a CI rehearsal, the
partition's about 10. DRC ran on 36 of 98 windows in the partition and 250 of
1,248 at the top, the same sample as in the recorded runs. What the runs estimate or leave unchecked
is listed in run record "Closure at the fixed outlines".

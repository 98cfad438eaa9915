Whole sign-off of both levels, fourth runs
==========================================

The testbench gained the checks of run record "Surviving mutants", which
changes what the bench, coverage, gate-level and mutants checks run but no
layout. Both levels had a whole run again at commit f0978db, the partition
first, with ``--record``. Both gave SIGNOFF PASS with an empty pending list,
and ``runs/signoff.csv`` came out unchanged, figure for figure. The top's run
took 20 minutes.

Verdict lines::

    SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS propagation_emulator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================= ================ ======================
figure                            channel_group    propagation_emulator
================================= ================ ======================
setup slack, worst mode (SS)      +57.4 ps         +135.2 ps
hold slack, worst mode (FF)       +6.0 ps          +7.1 ps
static drop, worst rail           0.44% of 0.9%    0.78% of 2.0% (VSS)
power (workload run)              24.1 mW          199.2 mW
mutants caught, all and control   27/30, 15/20     27/30, 18/20
testbench, ten runs (RTL)         4.0 s            3.6 s
router violations, DRC markers    0, 0             0, 0
================================= ================ ======================

DRC runs on a sample of windows. Besides the default draw of these runs,
further draws on the same layouts with ``--only drc --seed N`` also passed:
seed 2 at the top (230 of 1,150 windows, 118,632 markers in the stock rules
not judged), and seeds 2 and 3 in the partition (36 of 98 windows each).
How far the draws overlap was not worked out, so the share of the die that
DRC has seen is not known. The other limits of these runs are those listed
in run record "Whole sign-off of both levels, third runs"; the surviving
mutants and the reasons no port shows them are in "Surviving mutants".

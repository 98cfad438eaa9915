make signoff from a clean checkout of release 1.1
=================================================

``make signoff`` ran once in a fresh clone of the release commit, 9411e00,
with ``build/`` linked to an empty folder, with the layout on four cores
(``THREADS=4``) and each sign-off run on eight jobs (``SIGNOFF_JOBS=8``). For
its first 40 minutes a second DRC draw of the release 1.1 top ran beside it on
three other cores. It rebuilt both levels from the RTL to the merged GDS,
applied the release 1.1 ECO to the routed top, ran the whole sign-off of the
partition, the release 1.0 top and the release 1.1 top, reported the ECO's new
paths and ran the project's own scripts on the partition and the release 1.1
top. ``make handoff handoff-check`` followed in the same clone.

============================== ==================================================
step                           result
============================== ==================================================
``make signoff``               exit 0 in 82 min 59 s
partition                      SIGNOFF PASS channel_group: 29 passed; not
                               applicable: frozen, antenna, rebuilt, levels,
                               faults
release 1.0 top                SIGNOFF PASS propagation_emulator: 30 passed; not
                               applicable: frozen, antenna, rebuilt, faults
release 1.1 top                SIGNOFF PASS propagation_emulator_eco1: 32
                               passed; not applicable: antenna, rebuilt
own scripts                    all 11 passed
``make handoff handoff-check`` exit 0 in 3 min 15 s; the top's models within
                               6.43 ps late and 0.48 ps early of its routed
                               layout, the partition's within 4.26 and 0.37 ps
CI rehearsal, same commit      ``bash .ci/run`` in a fresh clone with an empty
                               HOME, exit 0 in 12 min 58 s
============================== ==================================================

The final DEFs came out byte for byte those of the signed-off layouts:
d8e6dd3f of the partition and 183634f4 of the release 1.0 top, as in release
1.0, and b3df6e6b of the release 1.1 top, as in the recorded ECO run. The
record check of all three runs found every main figure within 2% of
``runs/signoff.csv``, so the README's figures stand:

================================= ================ ================ ================
figure                            README           this run         own script
================================= ================ ================ ================
partition setup, hold             +40.5, +7.2 ps   +40.5, +7.2 ps
release 1.1 top setup, hold       +124.3, +3.7 ps  +124.3, +3.7 ps
worst new path of the ECO (SS)    +479.8 ps        +479.8 ps
drop, partition and top           0.41%, 0.70%     0.41%, 0.70%     sum 1.11%
flat timing setup, hold           +64.4, +7.9 ps                    +64.4, +7.9 ps
clock transition, partition, top  49.0, 50.7 ps                     49.0, 50.7 ps
scan chains shifted                                                 18 of 18
four-state reset check                                              30 of 30
================================= ================ ================ ================

The second DRC draw (``--only drc --seed 2``, 250 of 1,248 windows) of the
release 1.1 top passed, as the default draw did. Of the 97 cells that the ECO
added, 85 lie inside a window of the default draw and 86 inside one of the
second, 91 in all, counted from the windows' clips against the cells' places
in the final DEF; the six outside both are repair buffers of the ECO's long
nets.

After the release commit only documents changed, and one comment of the ECO
stage's script; the stage run again on that script gave the same database
and DEF (b3df6e6b).

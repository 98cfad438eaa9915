make signoff from a clean checkout of release 1.2
=================================================

``make signoff`` ran in a fresh clone of the release commit, 69d68a9, with its
own empty ``build/`` folder, the layout on four cores (``THREADS=4``) and each
sign-off run on eight jobs (``SIGNOFF_JOBS=8``). It did not finish in one
pass, and this record says where it stopped and how the rest was run.

The first pass rebuilt every layout in 11 minutes and signed off the release
1.0 partition and top and the release 1.1 top. The release 1.2 partition's
run then failed its record check alone: the goal on the cells' own power
(``cell_power_mw``) had been added to the configuration after the run that
wrote ``runs/signoff.csv``, so the file held no such figure. The check of the
1.2 top's configuration then refused the failed partition run, as it must.
During the 1.2 top's run, which could only fail the levels check after that,
a command meant to stop that run also ended make's recipe, at 96 min 50 s.

Commit 17912f0 recorded the partition's figures again, ``cell_power_mw``
among them, from a run on the same final DEF in the working tree (SIGNOFF
PASS, 30 passed). The clone was brought to 17912f0, which changes no input of
any stage, and the remaining steps of ``make signoff`` were run there by
hand, in its order, with the ECO's new paths and the release 1.0 and 1.1 own
scripts beside the partition's run.

============================== ==================================================
step                           result
============================== ==================================================
layouts, all levels            11 min; final DEFs d8e6dd3f (partition),
                               183634f4 (release 1.0 top), b3df6e6b (release
                               1.1 top), as before, and 6e1d9075 (release 1.2
                               partition), that of the recorded 1.2 run
release 1.0 partition          SIGNOFF PASS channel_group: 28 passed
release 1.0 top                SIGNOFF PASS propagation_emulator: 29 passed
release 1.1 top                SIGNOFF PASS propagation_emulator_eco1: 31
                               passed
release 1.2 partition, at      SIGNOFF FAIL on ``record`` alone (29 passed),
69d68a9                        ``cell_power_mw`` missing from the run table
first pass                     stopped at 96 min 50 s, in the 1.2 top's run
ECO paths and own scripts of   all 11 passed, 19 min
releases 1.0 and 1.1
release 1.2 partition, at      SIGNOFF PASS channel_group_lp1: 30 passed,
17912f0                        record and goals included, 13 min
1.2 top configuration check    the committed file is what the partition's run
                               gives
release 1.2 top                SIGNOFF PASS propagation_emulator_lp1: 30
                               passed, levels included, 31 min
own scripts of release 1.2     all 12 passed (scan shift, reset check, flat
                               timing, SLVT share, drop split, floorplans,
                               clock layers and slew at both levels, wrappers,
                               view comparison test), 19 min beside the top
``make handoff handoff-check`` exit 0 in 2 min 24 s; models within 4.62 and
                               0.28 ps (partition), 6.43 and 0.48 ps (top)
============================== ==================================================

The verdicts count one check less than the runs in the working tree: the
clone has no folder of locked files beside it, so ``lock`` had nothing to
compare there. ``signoff lock`` passes in the working tree, and CI runs it.
Every layout came out byte for byte as signed off, and the record check
found the main figures of every run within 2% of ``runs/signoff.csv``.

The first pass ran from 15:03 to 16:40. The rest ran from 16:40 to 17:43,
with the partition's run in the working tree first and the own scripts of
release 1.2 beside the 1.2 top's run, so the whole took 160 minutes of wall
time. In make's order, one step after another, ``make signoff`` of release
1.2 takes about three hours: the first pass's 97 minutes, the 1.2 partition's
13, the 1.2 top's 31, and 19 minutes for each set of own scripts.

One pass at commit 21eaa60
--------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran again in a fresh clone of
commit 21eaa60, which adds the guided equivalence checks and changes no input
of any layout stage. This clone stood beside the folder of locked files, so
every verdict includes ``lock``. It ran in one pass and exited 0 after
132 min 8 s.

============================== ==================================================
step                           result
============================== ==================================================
layouts, all levels            final DEFs d8e6dd3f, 183634f4, b3df6e6b and
                               6e1d9075, byte for byte those above
release 1.0 partition          SIGNOFF PASS channel_group: 29 passed
release 1.0 top                SIGNOFF PASS propagation_emulator: 30 passed
release 1.1 top                SIGNOFF PASS propagation_emulator_eco1: 32
                               passed
release 1.2 partition          SIGNOFF PASS channel_group_lp1: 31 passed,
                               record and goals included (power 18.397 mW,
                               cells' own power 8.948 mW)
1.2 top configuration check    the committed file is what the partition's run
                               gives
release 1.2 top                SIGNOFF PASS propagation_emulator_lp1: 31
                               passed (setup +79.5 ps, hold +9.3 ps, 153.31 mW)
ECO paths, own scripts of      all passed; flat timing at SS +64.4 / +23.6 ps,
releases 1.0 and 1.1           at FF +394.8 / +7.9 ps (setup / hold)
own scripts of release 1.2     all passed, 27 of 27 tests of the view
                               comparison; flat timing at SS +48.3 / +24.6 ps,
                               at FF +395.2 / +7.5 ps
============================== ==================================================

The proof of the memory wrappers (``make prove-wrappers``, commit 018d548)
came after this commit; it was run in the same clone brought to 018d548,
which changes no input of any stage, and proved both wrappers in 2.1 and
1.9 s. ``make handoff handoff-check`` then exited 0 there in 1 min 48 s, with
the models within 4.62 and 0.28 ps of the routed partition and 6.43 and
0.48 ps of the routed top, as before.

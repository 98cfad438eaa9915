make signoff from a clean checkout of release 1.4
=================================================

``make signoff`` ran in a fresh clone of commit 9615558 beside the locked
limits, so ``lock`` compared them, with its own empty ``build/`` folder, the
layout on eight cores (``THREADS=8``), two sign-off runs at a time on seven
jobs each (``SIGNOFF_JOBS=7``) and ``SIGNOFF_FLAGS=--record``. For its first
15 minutes it ran beside a CI rehearsal at the lowest priority, and for its
first 45 minutes beside the own checks and the hand-off of the working tree
on three cores. The commits after 9615558 change documents and the metal
change's ID patch for the four-state reset check (4f7b327), which no layout
or sign-off run reads.

============================== ==================================================
step                           result
============================== ==================================================
layouts, all levels            25 min (09:08 to 09:33); final DEFs d8e6dd3f
                               (release 1.0 partition), 183634f4 (release 1.0
                               top), b3df6e6b (release 1.1 top), 6e1d9075
                               (release 1.2 partition), 94c60bf4 (900 MHz
                               partition), 5513121f (900 MHz top), 60321391
                               (spare partition), d68d93b0 (spare top), each
                               byte for byte as in the working tree and, for
                               the first six, as released
first lane                     114.6 min: SIGNOFF PASS channel_group (28
                               passed), propagation_emulator (29),
                               propagation_emulator_eco1 (31),
                               channel_group_lp1 (30), the 1.2 top
                               configuration check, propagation_emulator_lp1
                               (30)
second lane                    135.2 min: SIGNOFF PASS channel_group_900 (30
                               passed), the 900 MHz top configuration check,
                               propagation_emulator_900 (31),
                               channel_group_900_spare (30), the spare
                               configurations' check,
                               propagation_emulator_900_spare (31),
                               propagation_emulator_900_metal_eco (31)
recorded figures               every one of the ten runs wrote figures equal to
                               those committed in ``runs/signoff.csv``
ECO paths and own scripts      ECO paths reported; own scripts of releases 1.0
                               and 1.1 (14 min) and 1.2 (20 min) all passed;
                               those of release 1.3 were running at 12:34,
                               when the session's time to land ran out, and
                               those of release 1.4 had not started
============================== ==================================================

The run had not ended when this record was written, so it has no exit
status and no total time. Its sign-off part is complete: all ten
configurations gave SIGNOFF PASS with the lock compared, in 160 minutes from
the start. The own scripts that it had not reached were run in the working
tree on the same layouts, byte for byte, at commit 9615558 and 4f7b327
(run record "Release 1.4: spare cells and a metal-only ECO of the 900 MHz
grade"): those of the spare base all passed, and those of the metal change
passed once the ID patch also set the four-state reset check's expected ID
(commit 4f7b327). In this run, at commit 9615558, the metal change's reset
check would fail on that bench's old expected ID.

Two sign-off runs at a time took 114.6 and 135.2 minutes for the two lanes,
where one run at a time on twelve jobs had taken 88 minutes for release
1.3's seven configurations. The tops' DRC, on 250 windows, took 34 to
38 minutes of each top run.

make signoff from a clean checkout of release 1.3
=================================================

``make signoff`` ran in one pass in a fresh clone of commit 258cf6d beside
the locked limits, so ``lock`` compared them, with its own empty ``build/``
folder, the layout on eight cores (``THREADS=8``), each sign-off run on
twelve jobs (``SIGNOFF_JOBS=12``) and ``SIGNOFF_FLAGS=--record``. For its
first 16 minutes it ran at the lowest priority beside a CI rehearsal. The
commits after 258cf6d change documents, the tool notes and the hand-off's
stage check, and no input of any stage.

============================== ==================================================
step                           result
============================== ==================================================
layouts, all levels            17 min; final DEFs d8e6dd3f (release 1.0
                               partition), 183634f4 (release 1.0 top), b3df6e6b
                               (release 1.1 top), 6e1d9075 (release 1.2
                               partition), 94c60bf4 (900 MHz partition) and
                               5513121f (900 MHz top), each byte for byte as in
                               the working tree and, for the first four, as
                               released
placed equivalence, 900 MHz    EQUIVALENT
release 1.0 partition          SIGNOFF PASS channel_group: 28 passed
release 1.0 top                SIGNOFF PASS propagation_emulator: 29 passed
release 1.1 top                SIGNOFF PASS propagation_emulator_eco1: 31
                               passed
release 1.2 partition          SIGNOFF PASS channel_group_lp1: 30 passed
1.2 top configuration check    the committed file is what the partition's run
                               gives
release 1.2 top                SIGNOFF PASS propagation_emulator_lp1: 30 passed
900 MHz partition              SIGNOFF PASS channel_group_900: 30 passed
900 MHz top configuration      the committed file is what the partition's run
check                          gives
900 MHz top                    SIGNOFF PASS propagation_emulator_900: 31
                               passed, ``levels`` and faults included
ECO paths and own scripts      ECO paths reported; own scripts of releases 1.0,
                               1.2 and 1.3 all passed (1.3: scan shift, reset
                               check, flat timing, SLVT share, drop split,
                               floorplans, clock layers and slew at both
                               levels, bus proof), 43 min
whole run                      exit 0 after 8,912 s (148 min 32 s)
============================== ==================================================

``--record`` wrote every configuration's figures to the clone's
``runs/signoff.csv``. Its rows for the six earlier configurations and the
900 MHz partition are those committed, and the 900 MHz top's rows, which
were not yet committed at 258cf6d, are equal to those of the working tree's
run and are committed with this record.

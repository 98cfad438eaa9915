make signoff from a clean checkout of release 1.6
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
9d86fb7 beside the locked limits, so ``lock`` compared them (0 of 7 locked
files missing or changed, 0 pending rows), with its own empty ``build/``
folder and the make file's defaults: layouts on four threads pinned to four
cores, two sign-off lanes of seven jobs each and the own scripts in a third
lane. It started at 10:18. For its first 40 minutes the sign-off run of the
32-channel top's new layout and that top's own scripts ran beside it in the
working tree, and later the hand-offs of the three release 1.6 tops. The
commits after 9d86fb7 change documents, run records and the tool notes,
none of which this run reads.

============================== ==================================================
step                           result
============================== ==================================================
layouts, all levels            43 min; final DEFs d8e6dd3f (release 1.0
                               partition), 183634f4 (release 1.0 top), 6e1d9075
                               (release 1.2 partition), fef5f940 (32-channel
                               top), 94c60bf4 (900 MHz partition), 5513121f
                               (900 MHz top), 60321391 (spare partition),
                               d68d93b0 (spare top), c5bcc126 (900 MHz
                               delivered top) and 80d13a7c (derivative's top),
                               each byte for byte as in the working tree
first lane                     SIGNOFF PASS channel_group (28 passed),
                               propagation_emulator (29), channel_group_lp1
                               (30), the 1.2 top configuration check,
                               propagation_emulator_lp1 (31), the derivative's
                               configuration check, propagation_emulator_16
                               (30); ended with status 0 at 253 min
second lane                    SIGNOFF PASS channel_group_900 (30), the 900 MHz
                               top configuration check,
                               propagation_emulator_900 (31),
                               channel_group_900_spare (30), the spare
                               configurations' check,
                               propagation_emulator_900_spare (31),
                               propagation_emulator_900_metal_eco (31); ended
                               with status 0 at 310 min
own scripts lane               every script passed ("failed: none" for
                               releases 1.0 and 1.1, 1.2, the 900 MHz grade,
                               the spare base, the metal change's top and the
                               derivative; the spare-field tests 38 passed);
                               ended with status 0 at 244 min
after the lanes                the drop split of every release passed ("drop
                               split failed: none")
recorded figures               the clone's ``runs/signoff.csv`` after the run
                               equals the committed one line for line: the
                               32-channel top's new figures, and those of the
                               ten other runs unchanged
total                          310 min, exit status 0
============================== ==================================================

The run's last lines::

    make signoff: first lane ended, status 0 at 253 min
    make signoff: own scripts lane ended, status 0 at 244 min
    make signoff: second lane ended, status 0 at 310 min
    drop split failed: none
    make signoff: status 0 after 310 min

The 32-channel top's own scripts in this run include the trunk layer check
(trunk wire on M6 and M7 only) and the clock transition at every tree pin
(59.7 ps at SS), on the layout rebuilt here byte for byte. The run took
longer than release 1.5's 195 minutes: the layouts took 43 minutes on
their four cores beside the working tree's sign-off run, the lanes ran with
the working tree's runs and hand-offs beside them for part of the time,
and the second lane's last run, the 900 MHz delivered top, ran 67 minutes,
most of it DRC on its sampled windows and mutants.

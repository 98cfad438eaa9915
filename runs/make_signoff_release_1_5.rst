make signoff from a clean checkout of release 1.5
=================================================

``make signoff`` ran in a fresh clone of commit baeef67 beside the locked
limits, so ``lock`` compared them, with its own empty ``build/`` folder, the
layouts on four cores (``THREADS=8``), two sign-off lanes of seven jobs each
(``SIGNOFF_JOBS=7``), the own scripts in a third lane beside them and
``SIGNOFF_FLAGS=--record``. It started at 15:26 and ended with exit status 0
after 195 minutes. For its first 17 minutes a CI rehearsal ran beside it at
the lowest priority, and for a few minutes the derivative's hand-off on four
other cores. The commits after baeef67 change documents, the hand-off's
make rules and the spare map's make rule, none of which this run reads.

============================== ==================================================
step                           result
============================== ==================================================
layouts, all levels            26 min; final DEFs d8e6dd3f (release 1.0
                               partition), 183634f4 (release 1.0 top), b3df6e6b
                               (release 1.1 top), 6e1d9075 (release 1.2
                               partition), 94c60bf4 (900 MHz partition),
                               5513121f (900 MHz top), 60321391 (spare
                               partition), d68d93b0 (spare top), 8416d466
                               (metal change) and 6e588a1f (derivative's top),
                               each byte for byte as in the working tree; the
                               GDS files differ from the working tree's only in
                               their date records
first lane                     169 min after the layouts: SIGNOFF PASS
                               channel_group (28 passed),
                               propagation_emulator (29),
                               propagation_emulator_eco1 (31),
                               channel_group_lp1 (30), the 1.2 top
                               configuration check, propagation_emulator_lp1
                               (30), the derivative's configuration check,
                               propagation_emulator_16 (30)
second lane                    167 min after the layouts: SIGNOFF PASS
                               channel_group_900 (30), the 900 MHz top
                               configuration check, propagation_emulator_900
                               (31), channel_group_900_spare (30), the spare
                               configurations' check,
                               propagation_emulator_900_spare (31),
                               propagation_emulator_900_metal_eco (31)
own scripts lane               113 min after the layouts, every script passed:
                               releases 1.0 and 1.1 (17 min), 1.2 (18 min), 1.3
                               (19 min), the spare base (27 min), the metal
                               change (23 min), the spare-field tests, and the
                               derivative (9 min)
after the lanes                the ECO's new paths reported, and the drop split
                               of every release passed ("drop split failed:
                               none")
recorded figures               every one of the eleven runs wrote figures equal
                               to those committed in ``runs/signoff.csv`` (the
                               clone's copy was unchanged)
total                          195 min, exit status 0
============================== ==================================================

The run's last lines::

    make signoff: first lane ended, status 0 at 195 min
    make signoff: second lane ended, status 0 at 193 min
    make signoff: own scripts lane ended, status 0 at 139 min
    drop split failed: none
    make signoff: status 0 after 195 min

The sign-off lanes bound the time. The seven top runs take 30 to 40 minutes
each, most of it DRC on the sampled windows and the mutant runs, and the two
lanes hold four and three of them. The own scripts, which ran one after the
other after both lanes in release 1.4, now end 56 minutes before the
sign-off lanes. The run stays well inside the 4 h 30 min aimed at.

An earlier attempt at this run, started at 13:14 on commit 056edf1 without
the derivative, was slowed by sign-off runs that a ``make -n signoff`` in the
working tree had started beside it (the recipe holds ``$(MAKE)``, which make
runs even under ``-n``), and was stopped with the session's shell after its
layouts and the release 1.0 partition's sign-off had passed.

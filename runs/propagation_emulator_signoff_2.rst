Top sign-off, whole run on the rerouted top
===========================================

After the crossing and slew fixes (see "Top sign-off, first whole runs"), the
top was routed again and given to the sign-off command whole. The run was cut
short by the end of the working session after the checks below; drc, levels,
goals and record had not reported.

Verdict lines::

    PASS  lock, size, structure, design, equiv, placement, crossings, coverage,
          bench, gatesim, rtl, parasitics, corners, slack, power, grid, macros,
          clocks, constrained, exceptions, sdc, lvs, routing
    FAIL  electrical   11 of 13 items passed, 312 s
            fail slew/func/SS: 3 pins over; worst load_slew12144/A 0.1062 ns (at most 0.09)
            fail slew/shift/SS: 3 pins over; worst load_slew12144/A 0.1062 ns (at most 0.09)
    FAIL  ir           0 of 2 items passed, 668 s
            fail drop/VDD: 2.525 % (at most 2), 17.7 mV at u_group7 (372.249, 207.741)
            fail drop/VSS: 2.5986 % (at most 2), 18.2 mV at u_group5 (86.553, 210.057)

================================= ============ ============
figure                            before        after
================================= ============ ============
worst data slew at SS             177 ps       106 ps
crossing check                    FAIL         PASS
flow setup WNS (routed)           +24.6 ps     +110.5 ps
flow hold (routed)                +12.3 ps     +16.9 ps
================================= ============ ============

Both failures stand in the pending list. The three slew misses sit on two
buffers that repair put on long nets; they pass at TT and FF, and an ECO on
the routed database that resizes or splits them is the next step. The drop
of 2.5% is over the top's 2.0% share, and with the partition's 0.45% over
the 3% per rail in all; it is worst at the north partitions, which lie
furthest from the bumps' feed points on the M8/M9 mesh, so the mesh pitch and
the bump pitch are to be revisited. Not yet run on this layout: the flat
timing across the hierarchy and the rest of the project's own scripts.

RTL freeze
==========

The RTL is frozen at the partition's drain fix (the last change to ``rtl/``),
with both levels taken to a routed layout and the testbench at 99.9% of lines
and 99.8% of branches at both levels, and mutants above their bars (27 of 30
and 14 of 20 in the partition, 26 of 30 and 18 of 20 at the top). From here an
RTL change needs a reason from a report, a review or a failing test, and goes
through the same review as the plan.

Outlines at freeze
------------------

=================== ======================= ======================= ==========
level               core (um)               die (um)                area mm2
=================== ======================= ======================= ==========
channel_group       130.68 x 65.61 (1.99:1) 132.84 x 67.77          0.0090
propagation_emulator                        458.73 x 244.08 (1.88:1) 0.1120
=================== ======================= ======================= ==========

The partition's core is set at 54.0% starting utilization from the
synthesized cell area (3,365 um2) and the three macros (1,264 um2). The top's
channels between facing partitions are 10.01 um between columns and 10.18 um
between rows (limit 12), and its west, east and south strips are 20.2, 20.0
and 20.2 um wide.

Size at freeze: 22,814 cells after synthesis and 29,161 placed (1,479 of them
taps) in each partition; 19,012 placed cells at the top. The eight partitions
and the top hold 8 x 27,682 + 19,012 = 240,468 placed cells without taps, 9%
over the planned 220,000, because hold repair put about 4,350 buffers into the
top and 2,670 into each partition, most on scan paths.

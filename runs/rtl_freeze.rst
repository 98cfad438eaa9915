RTL freeze
==========

The RTL is frozen at the partition's drain fix, with both levels taken to a
routed layout and the testbench at 99.9% of lines and 99.8% of branches at
both levels, and mutants above their bars (27 of 30 and 14 of 20 in the
partition, 26 of 30 and 18 of 20 at the top). From here an RTL change needs a
reason from a report, a review or a failing test, and goes through the same
review as the plan. The one change made after freeze is listed at the end.

Outlines
--------

The outlines at freeze came from the synthesized netlist and moved with it.
They are now fixed (design specification, section "Floorplan"), and the
figures below are those of the signed-off runs:

==================== ================ ======================== =========
level                core (um)        die (um)                 die (um2)
==================== ================ ======================== =========
channel_group        135.162 x 67.770 137.322 x 69.930         9,603
propagation_emulator                  472.446 x 250.290 (1.89) 118,249
==================== ================ ======================== =========

At freeze the partition's core was 130.626 x 65.610 um (die 132.786 x
67.770 um, 8,999 um2), one site narrower than the 130.68 um this record first
gave, and its start at 54% left out the scan flops, which made it 57.7%. The
fixed core counts the cells that enter global placement: 3,705 um2 of cells
with their scan flops and 1,264 um2 of macros start it at 54.3%. The top's
channels are 10.134 um both ways and its west, east and south strips 20.16,
20.05 and 20.16 um.

Cells count the standard cells of a final layout that carry logic, without
taps, fillers and macros (design specification, section "Size"). The
signed-off layouts hold 27,486 cells in each partition and 16,074 at the top,
8 x 27,486 + 16,074 = 235,962 in all, 7% over the planned 220,000. The figure
of 240,468 that this record gave at freeze was of an earlier layout; the
layouts signed off before the closure at fixed outlines held 29,161 and
18,408 cells (251,696 in all), of which about 2,680 in each partition and
4,000 at the top were hold cells.

Changes after freeze
--------------------

========================= ===================================================
change                    reason
========================= ===================================================
``out_slot`` removed from The output had no reader at the top, so its two
``channel_group`` and its flops served no function; partition mutant 13
register in               survived on it (design review, row C8). Both levels
``group_output``          were laid out and signed off again.
========================= ===================================================

Sixteen-channel derivative, release 1.5
=======================================

The derivative serves 16 channels with four ``channel_group`` partitions of
release 1.2 under a new top. The partition is reused exactly as it was signed
off: its netlist, placement, routing, GDS, abstract and timing views stay as
release 1.2 built them (final DEF 6e1d9075), and its port budgets (design
specification, "Timing budget") are what the new top has to meet. Only the
top is designed again, at 800 MHz with the limits of the 32-channel top.
The function is given in the design specification, "Release 1.5:
sixteen-channel derivative", and the ports and registers in the interface,
"Sixteen-channel derivative".

Sources
-------

The top's sources are a patched copy of release 1.2's, so that the base files
and every earlier release stay as they are. The RTL patch narrows the top, the
input spine, the register port and the band combiner to four groups, and
the bench patch does the same for the testbench, the reference model and the
four-state reset bench. The pipeline keeps every stage, so the latency stays
at 33 cycles with two allpass sections, three under the limit of 36.

Floorplan
---------

The partitions stand in a 2 by 2 grid at the 32-channel top's slot pitches,
147.456 um across and 80.064 um up (the partition's 137.322 by 69.930 um plus
a 10 um channel, rounded up to 0.192 um so that its pins stay on the top's
M4 to M7 tracks). Group k takes column k mod 2 and row k div 2:

====== ======== ======== ==========
row    west     middle   east
====== ======== ======== ==========
north  group 2  group 3  hub column
south  group 0  group 1  hub column
====== ======== ======== ==========

The die height follows from the south strip, one row pitch and the north
partition, 20.16 + 80.064 + 69.930 = 170.154 um, rounded up to whole rows of
0.27 um, 170.370 um. The width is the west strip, two column pitches (the
second one ends with the channel west of the hub) and the hub column:
20.16 + 2 x 147.456 + W = 315.072 + W um. The hub column takes the band
combiner, the turn of the four groups' outputs to the band pins, the hub's
share of repeaters and clock buffers, and its spare modules. Its width is
sized from the hub's synthesized cell area A at a utilization u of its rows
above the south strip, which are 150.21 um tall, W = A / (u x 150.21), and is
at least 16 um so that its rows get taps. The hub's cells are its registers
and the gates whose every load is in the hub or is a band output, as the
floorplan gathers them: 3,242 cells of 531.8 um2 with their scan flops. We
take u = 18%, against about 8% in the 32-channel top's hub slot (its
synthesized hub of about 860 um2 with scan flops in 11,005 um2), because the hub is the densest logic of the top and its column also takes the
turn of eight output buses to the band pins. That gives W = 19.67 um, taken
as 20 um (20.052 um in whole sites), and a die of 335.124 by 170.370 um,
57,095 um2 with an aspect of 1.97, under the goal of 62,000 um2.

The top's cells stand only in the west strip (lane and epoch registers, 20.16
um), the south strip (register port and reset synchronizers, 20.16 um), the
horizontal channel between the rows and the hub column, which all have
rails, straps and taps. The vertical channels between the columns and west
of the hub are 10.134 um wide, routing only, under hard placement blockages.
Lane k's pins are on the west edge beside group k's row, the epoch strobe on
the west edge beside the horizontal channel, the band pins on the east edge
in the middle of the hub column, and the register, clock, reset and scan pins
on the south edge. Above M6 the top crosses a partition only on M7, so
east-west wiring runs in the strips and the horizontal channel.

Clocks
------

The partition's clock pin is 47.532 um from its west edge, so the clock pins
of a row stand at x = 67.69 and 215.15 um, and the tree is built about their
midpoint at x = 141.42 um. ``clk_core`` enters on the south edge there. Its
port buffer drives an M7 trunk, over group 0, to a centre buffer in the
horizontal channel, which feeds one buffer for each row. Each row buffer
drives 73.7 um of M6 east and west to a buffer below each of its two
partitions' clock pins, so every partition pin is four buffers from the
port. The south row's buffer stands in the south strip, 80 um of trunk
further on, and the north row's buffer is sized to bring the two rows
together. The top's
registers hang on two trees from the centre buffer. The hub's input
registers and the spine's mid stage, which exchange data with the
partitions, take the late tree, delayed by the partition's insertion delay
read from its slow view (about 230 ps). The pin registers of the lanes, the
strobe and the band outputs take the early tree, within the port skew that
sign-off allows of the mean arrival (62.5 ps). The trunk nets run on M6 and
M7, and leaf buffers drive M2 to M5. ``clk_reg`` gets a tree of its own,
which clocks the register port's pin registers, so their port skew is
counted on that clock.

Power
-----

The top has M1 and M2 rails and M5 and M6 straps where it has rows, M7
straps over the whole die with vias onto the partitions' M6 supply pins, and
the 32-channel top's M8 and M9 mesh (1.6 um straps at 8 um). A checkerboard of
bumps of both rails at a 40 um pitch feeds the mesh and is given to sign-off
as its sources: 8 by 4 bumps on this die, 16 of each rail. The static drop
limit of 3% per rail keeps its split, 0.9% inside a partition and 2.0% at
the top. The power goal at TT on the workload is 80.0 mW, four partitions at
18.40 mW and the 32-channel top's own 6.1 mW. It stands as a goal in the
derivative's sign-off configuration, and the top's own share, expected near
half of the 32-channel top's, is given by class in the run record.

Scan and spare cells
--------------------

The partitions' chains pass through the top unchanged as chains 0 to 7.
Chain 8 takes the top's clk_core flops and chain 9 its clk_reg flops, stitched
by location after global placement and again leaf by leaf along the clock
tree, and no chain ends on a synchronizer's inner stage. Hold in shift is
repaired with the rest. The spare modules of release 1.4 (13 cells each,
named ``spare_*``, described in "Spare cells and the first metal change, release 1.4") enter in
layout, as they did there, and not in the RTL. Their sites are a greedy cover
of every row of the top's floorplan within 17 um, so that every logic cell of
the top lies within 20 um of a module, and the modules are placed after the
first global placement, ahead of scan stitching. Their flops join chains 8
and 9 and the free-running clocks. The gates are tied off, and the sign-off
checks of structure and equivalence see them as unloaded logic, as in
release 1.4.

Size
----

The top's own cells are planned at 9,000: the 32-channel top's 16,171 halved
class by class (clock buffers, flops, logic, hold cells and repeaters), with
the register port, the epoch timer and the resets whole, and about 60 spare
modules. The routed top holds 9,910, 10% more: the flops and logic of the register
port, the epoch timer and the resets do not halve, the hold cells come to
1,127 against 694, and the 45 spare modules bring 585 cells where 60 were
guessed. The plan's figure is corrected to that count, so the whole
derivative holds 4 x 25,851 + 9,910 = 113,314 cells (run record "Release
1.5: sixteen-channel derivative", section "Power and cells", gives the
classes).

Checks
------

The derivative has its own sign-off configuration, ``propagation_emulator_16``,
with the locked limits of its own name and the partition from release 1.2's
partition run. The testbench checks what is new in the derivative at the
register port (targets 4 to 7, ``CHANNELS``, and the bits that read zero) in
its registers run, and the extreme band sums in a run of their own. The project's own scripts cover what sign-off does not
measure: scan shift through all ten chains, the four-state reset check, flat
timing across the hierarchy at SS, FF and TT in both modes, the SLVT share,
clock transition and trunk layers, the floorplan targets (channels, strips,
die, pin sides), the drop split and the spare field.

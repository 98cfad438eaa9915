propagation_emulator: clock tree
================================

``make cts-top`` builds the top's core clock tree in two parts on the placed
top (``flow/propagation_emulator/cts.tcl``). The distribution to the eight
partitions is placed by the script. The clock port's buffer on the south edge
drives the M7 trunk up the middle column to a centre buffer in the channel
above the south row, which feeds one buffer for each row of partitions. Each
row's M6 branch runs along its channel to repeaters halfway out and to a
buffer under each partition's clock pin, five buffers from the port for every
partition. The registers hang on two trees that the tree builder makes below
the centre buffer: an early tree for the 334 registers on a path from or to a
port, and a late tree for the other 1,189. ``clk_reg`` gets its own tree of
18 buffers. The partitions are timed by their routed views, whose clock tree
path is 233 ps at the slow corner.

Delay buffers ahead of each register tree set its latency. The late tree is
brought to the partitions' own registers, the partition pins plus the view's
233 ps. The early tree stands as far ahead as sign-off's port skew allows.
It holds every port register within 62.5 ps of the mean arrival of all
registers, and with 22% of the registers on the early tree, a lead of d ps
puts them 0.78 d below the mean. The stage aims at 40 ps below it, which is
a lead of about 50 ps. The hub's adder tree and all other registers stay on
the late tree with the spine's mid stage and the hub's input registers, so
that only the edges of the die step between the two trees.

What decided
------------

The first distribution fed the middle partitions of the south and north
rows from a pad buffer at the middle column, about 140 um less wire than the
outer ones. No size of the pad made up for it::

    cts: clock_row0_pad as BUFx4, 9.0 ps from the others
    cts: clock_row2_pad as BUFx4, 10.8 ps from the others
    cts: partition pins at 213.8 to 225.6 ps

The pad now stands beside the west repeater, so that its wire runs out and
back along the channel, and the partition pins came within 4 ps.

The tree builder, aiming at the 60 ps clock limit of the constraints, left
the registers of the hub above it at the slow corner::

    Latency 229.8 - 264.7 ps, skew 34.9 ps, largest slew at a register 61.3 ps, wire 4020 um

Bounding the register pins' slew at 45 ps took the worst to 55.3 ps and the
late tree's own skew to 19 ps in that run. At 50 ps the worst was 56.5 ps,
and at 40 ps the early tree's skew grew to 14 ps. The table's second column
is the final flow, with the port buffers of the placement.

================================ ==================== ====================
slow corner, placement estimates first tree           final tree
================================ ==================== ====================
partition pins (ps)              213.8 to 225.6       224.2 to 228.3
late tree's own skew (ps)        34.9                 15.7
worst register clock slew (ps)   61.3                 57.0
port registers from the mean     not aimed            -35.9 ps
================================ ==================== ====================

After the tree the stage reads the constraints again with the tree built,
repairs setup at the slow corner and hold at both corners, each corner in a
scene of its own with its own libraries, partition view and derates. It met
setup by 72.6 ps and hold by 5.2 ps, with 2,435 hold buffers.

Not checked here
----------------

The aims are set on placement estimates at the slow corner alone. The fast
corner follows from the same cells: the late tree there stands at 259 to
277 ps against partition pins at 134 to 143 ps and the fast view's 130 ps.
The stage's own reckoning of the port skew runs about 10 ps above
sign-off's.

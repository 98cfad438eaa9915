Spare cells and the first metal change, release 1.4
====================================================

Release 1.4 makes the 900 MHz grade's base revision with a field of spare
cells at both levels (``channel_group_900_spare`` and
``propagation_emulator_900_spare``), and then its first metal-only change on
that base (``propagation_emulator_900_metal_eco``): the ID register's low
nibble reads 3 at the 900 MHz grade, where both grades read 2 in release 1.3.
Release 1.3 and the 800 MHz releases stay as they are. This page is the plan;
the run record "Release 1.4: spare cells and a metal-only ECO of the 900 MHz
grade" holds the measured figures.

Targets
-------

- Every target of release 1.3 stands at both levels: 900 MHz, 225 MS/s,
  33 cycles, the outlines and the 3 by 3 floorplan, power at most 23.9 mW a
  partition and 197.4 mW at the top, and the specification's margins.
- The spare base keeps the function (ID 2), ports, pins, pin order and
  outline of release 1.3 (``frozen`` against the release 1.3 final DEFs). The
  spares add no function, so ``equiv`` and ``rtl`` compare it with the
  grade's sources.
- Every logic cell lies within 20 um of a spare module, over the whole
  partition and over the top's own logic.
- The metal change keeps ``base_layers`` (the same cells in the same places,
  fill too), ports, pins, pin order and outline of the spare top, and every
  layer from the via between M4 and M5 upwards, so the change is confined to
  M1 to M4 and the vias V1 to V3.

Spare module
------------

A module is 13 cells in two adjacent rows, the flops in one and the gates
and tie cell in the other, about 2.9 um wide. Its cells are named
``spare_NNN_<member>``, where ``NNN`` numbers the module in its level.

============  =======================  =====
Member        Cell                     Count
============  =======================  =====
nand2_0, _1   NAND2xp5_ASAP7_75t_L     2
nor2_0, _1    NOR2xp33_ASAP7_75t_L     2
inv_0, _1     INVx2_ASAP7_75t_L        2
buf_0         BUFx2_ASAP7_75t_L        1
aoi22_0       AOI22xp5_ASAP7_75t_L     1
oai22_0       OAI22xp5_ASAP7_75t_L     1
xor2_0        XOR2xp5_ASAP7_75t_L      1
dff_0, _1     SDFHx1_ASAP7_75t_L       2
tie_0         TIELOx1_ASAP7_75t_L      1
============  =======================  =====

Every gate input and the flops' D inputs are held low by the module's own
tie cell, and the gate outputs are open. The gates and the tie net are
``dont_touch``, so timing repair neither sizes, buffers nor removes them, and
the sweep of buffers without loads after scan restitching passes them by.
The flops are scan flops with their SE on ``scan_en``. They are stitched
into the scan chains by location with the logic's flops, and again along the
clock tree, so that a flop taken into use stays tested. In a partition the
two chains stay within one flop of each other. At the top each chain keeps
to one clock, and a spare flop joins the chain of its clock.

The spare flops hang on the free-running clock, so that a change can use
them under any enable: in the partition on ``clk_core`` ahead of the clock
gates, at the top on ``clk_core`` or ``clk_reg``, whichever clocks the
nearest flop. They join the net before the tree is built, and the tree
builder gives them the nearest leaf of that clock, which is often a leaf of
their own, since most logic flops of the partition sit behind clock gates.
They are left free of ``dont_touch``, which would stop the tree builder. A
change that takes a spare flop in next to gated flops closes the skew
between them with the spare buffers and the router.

Where the modules go
--------------------

The sites are chosen on the routed release 1.3 layout of the same level by a
greedy cover (scripts/spare_sites.py, run by make): candidate points 2 um
apart, 3 um clear of macros, partitions and placement blockages, and the
point that reaches the most cells not yet reached first. In the partition
the cover takes the logic cells (every placed cell that is neither tap, fill
nor decap) within 16 um. At the top it takes the rows as well, at points
2 um apart, within 17 um, since a new layout's repeaters land in stretches
of the top's strips that release 1.3 left empty. The margin to the 20 um
target allows for cells that move in the new placement.

The modules enter after the first global placement, ahead of scan
stitching, at the free sites nearest their points. They are FIRM from then
on, so the timing-driven placement and legalization work round them. A
module that falls into the top's hub region joins it.

=====================  ===========  ===========
                       partition    top
=====================  ===========  ===========
modules                25           111
spare cells            325          1,443
share of logic cells   1.15%        7.98%
worst distance         17.72 um     15.90 um
=====================  ===========  ===========

The top's own logic is spread along its 10 um channels between the
partitions, where a module reaches about 30 um of channel, so its field is
about 8% of its own cells. Over the whole die, eight partitions and the top,
the spare cells are 4,043 of 244,059 logic cells (1.66%).

We lay the spare base out again rather than adding spares to the routed
release 1.3 databases. The spare flops must join the scan chains, and the
chains are stitched by location after global placement and again along the
tree. Adding flops to routed chains would reroute every scan hop near them
and leave the chains' order to a second, separate script. Laid out again,
the spares go through the same stitching, tree, repair and routing as the
logic.

Metal change
------------

The ID register's bits 3 to 0 read 2 at both grades, and bit 0 goes from 0
to 1 at the 900 MHz grade. In the register port the ID is a constant of the
read multiplexer in front of ``core_rdata`` (``clk_core``), so in the
netlist the constant 0 has been folded away and the change is a new product
term on the next state of ``core_rdata[0]``:

.. code-block:: text

   d = d_old | finish & ~access_write & top_select & (access_offset[1:0] == 0)

``top_select`` implies that the access is no group access. The equivalence
check compares next states register by register, so the term is the RTL's
exactly, ``finish`` included, although ``finish`` carries the partitions'
acknowledge. It enters last, two gates ahead of the register. The term takes
five gates of the module nearest the register:

.. code-block:: text

   a = NAND2(~access_offset[0], ~access_offset[1])
   b = NAND2(~access_write, top_select)
   k = NOR2(a, b)
   y = AOI22(finish, k, d_old, d_old)
   d = INV(y)

Every literal is on ``clk_core``, and ``read_data`` takes ``core_rdata``
across to ``clk_reg`` as before, so the change adds no crossing. The
registers give their inverted outputs (``QN``) directly, and ``top_select``
and ``finish`` come from the nets that synthesis made for them.

The change is a scripted stage on the spare top's final database:

1. Reconnect the gates' inputs from their tie net to the logic's nets, and
   the register's D pin to the new inverter. Each signal is taken from the
   copy, behind the repair buffers, nearest the module whose wiring stays
   below M5, and every net that gains or loses a pin loses its wire.
2. In a scratch session read from the DEF, make every other net special,
   with its wiring as special wires, so that the router takes it as fixed,
   and route only the changed nets on M2 to M4.
3. Put the changed nets' wiring into the DEF of step 1, read it into the
   final database, and extract.

No repair, legalization or fill command runs, so no cell is added, moved or
resized. The configuration ``propagation_emulator_900_metal_eco`` is built
from the grade's sources with an ID patch (the register port's ID constant,
the testbench's expected ID and the model's ID), and ``equiv`` compares the
changed netlist with the patched sources after synthesis. A fault leaves the
ID bit at its old value in the sources, and the testbench catches it.

Checks
------

The project's own spare-field report reads a final DEF and prints the
modules, cells by type, the share of spare cells and the worst distance
from a logic cell to its nearest module. It fails on a missing or extra
member, an unused input off its tie net, a spare flop off its clock, scan
enable or chain, a distance over 20 um, or a line it cannot read. The scan
shift, four-state reset, flat timing, clock transition and trunk layer,
SLVT, floorplan and drop checks run on all three configurations.

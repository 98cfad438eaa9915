Release 1.1: band saturation flags as an ECO on the routed top
==============================================================

Release 1.1 adds ``STATUS[18:16]``, a sticky flag per band that records a
clipped band sum, and reads 2 in ``ID[3:0]`` (design specification, "Release
1.1: band saturation flags"). The change was made as an ECO on the routed
release 1.0 top (DEF sha256 183634f4f6d7). The partition is not touched, and
``make`` still builds the release 1.0 databases byte for byte: the first ECO
build also rebuilt both release levels, whose final DEFs came out as
d8e6dd3f5125 and 183634f4f6d7 again. The figures below come from the ECO
layout of commit 4f651fd (DEF sha256 b3df6e6bccc0) and its whole sign-off run
with ``--record``.

Netlist difference
------------------

The patched copy was synthesized with the release script. Against the
release netlist (``build/propagation_emulator_eco1/reports/netlist_diff.rpt``)
it has six more registers, no port change, and seven registers that
synthesis sized differently. Only 3,040 of the 7,322 release instances keep
their name and cell, since synthesis builds the whole level again, so a new
layout of the new netlist would have differed everywhere.

========================================= ========== ==========
figure                                    release    new
========================================= ========== ==========
cells of the synthesized netlist          7,322      7,380
registers                                 1,614      1,620
registers added                                      6
========================================= ========== ==========

The netlist update compared the two by their registers, partitions and ports.
Of 7,238 such inputs, 14 get another signal: the six new flops (three clip
bits ``east_clipped`` and three flags ``saturated``) and the five read data
bits of the register port whose logic changed (``core_rdata`` 0, 1 and 16 to
18). It added 44 cells, 6 flops and 38 gates, moved 5 pins of release cells
to new nets and removed no cell. The solver proved the rest of the routed
design equal, the release repair buffers, scan chains and clock tree
included.

Scan, placement and routing
---------------------------

Each new flop became a scan flop on the clock leaf of its nearest release
flop of the band combiner and was spliced into chain 16 in front of a release
flop on that leaf:

======================= ========================== ===============================
new flop                precedes on chain 16       clock leaf taken from
======================= ========================== ===============================
``east_clipped[0]``     ``east_sample[3]``         ``east_sample[3]``
``east_clipped[1]``     ``east_sample[15]``        ``east_sample[15]``
``east_clipped[2]``     ``east_sample[3]``         ``east_sample[3]``
``saturated[0]``        ``input_sample[3]``        ``input_sample[3]``
``saturated[1]``        ``input_sample[112]``      ``input_sample[112]``
``saturated[2]``        ``input_sample[3]``        ``input_sample[3]``
======================= ========================== ===============================

The clip bits stand beside the east stage (x 362.3 to 365.1 um, y 106.1 um),
and the flags at the hub's west edge (x 315.2 to 316.0 um), where the mean
location of the cells they connect, the register port's decode and read mux
among them, met the hub's region.

.. image:: propagation_emulator_eco1.png
   :width: 600

The ECO'd top between the register port (left, in the channel above group 1)
and the hub (dark, top right), with the 97 added cells in green (``make
picture-eco`` on the layout of commit 4f651fd): the new gates at the register
port and at the hub's west edge and east stage, and the repair buffers of the
clear and read nets along the channel and the south strip.

Every release cell stayed locked while the
new cells were legalized, and fill was removed and placed again. The first
incremental route had 22 router violations after its first pass and none
after the second.

On that route the flow's extraction read +74.0 ps of setup, against +115.6 ps
in release 1.0, on the path from ``access_offset[0]`` to ``cfg_addr[2]`` of
group 7. The update hung the new clear decode on that register's existing
buffer tree, and ``rebuffer551`` then drove eight loads with a 144 ps slew.
Repair was confined to the ECO: release cells and the nets that the ECO left
alone were held, so only new cells could be resized and only the ECO's nets
could take buffers. It found 44 nets over the slew margin and 10 long wires,
all of them new or changed nets, inserted 53 buffers and resized 17 of the new
cells, and found no setup or hold miss. Setup read +115.6 ps again, the
second incremental route ended clean, and the release slew ECO stage found
no net over its 76.5 ps target.

Frozen figures and sign-off
---------------------------

``signoff run signoff/propagation_emulator_eco1.toml --record`` gave::

    SIGNOFF PASS propagation_emulator_eco1: 31 passed; not applicable: antenna, rebuilt, record

The frozen check held ports, pin shapes, pin order, outline, the placement of
every release cell and the clock tree, but for the six new flops' clock pins.

=================== ======= ====== ========================================
figure              value   goal   reason of the goal
=================== ======= ====== ========================================
cells added         97      150    44 of the change, repair buffers on the
                                   new nets across the die
cells removed       0       0      release cells stay
cells moved         0       0      release cells stay where they are
cells resized       0              repair held the release cells
nets routed again   147     400    new and changed nets and their buffers
=================== ======= ====== ========================================

Worst slack by check and corner, release 1.0 against the ECO, both from
sign-off's extraction (``func`` unless named):

========================= ============= =============
check                     release 1.0   release 1.1
========================= ============= =============
setup, SS                 +124.2 ps     +124.3 ps
setup, FF                 +406.6 ps     +406.6 ps
hold, SS                  +26.0 ps      +26.0 ps
hold, FF                  +3.6 ps       +3.7 ps
output setup, SS          +211.9 ps     +211.3 ps
output hold, FF           +59.1 ps      +59.1 ps
setup in ``shift``, SS    +565.2 ps     +561.9 ps
hold in ``shift``, FF     +3.6 ps       +3.7 ps
static drop, VDD and VSS  0.69%, 0.62%  0.70%, 0.63%
power (TT workload)       197.3 mW      197.4 mW
cells                     16,074        16,171
========================= ============= =============

The worst paths are those of release 1.0: setup at SS from the hub's
``input_mask[20]`` into the adder tree, and hold at FF from ``scan_in[1]`` into
group 0. The new paths, on the same extraction (``make eco-paths``):

===================================== =============== =============
new path                              setup at SS     hold at FF
===================================== =============== =============
accumulators to clip bits             +859.0 ps       +50.2 ps
clip bits and output valid to flags   +812.7 ps       +44.3 ps
register port clear to flags          +479.8 ps       +155.6 ps
flags to register port read data      +812.2 ps       +89.9 ps
===================================== =============== =============

The worst new path is the clear, from ``access_target[3]`` at the register
port across the die to ``saturated[0]``, with 479.8 ps to spare. The flags'
set path from the accumulators, where release 1.0 has its worst path, keeps
859.0 ps: the clip detection reads the accumulators' top two bits after the
adder tree and adds no load to that path.

The sign-off draw of mutants caught 27 of 30 and 18 of 20. It drew the same
mutants as release 1.0, none of them in the new logic, and the five
survivors are release 1.0's top 2, 7, 23, 99 and 106, all in the partition's
logic and traced in run record "Surviving mutants". The four faults of the new logic
were each caught: a flag that never sets by ``saturation``, one that never
clears and one that clears on a write of zero by ``band_flags``, and a
collision that the clear wins by ``band_timing``. The project's own scripts
passed on the ECO'd top: scan shift through all 18 chains (chain 16 six flops
longer), the four-state reset check (30 of 30), flat timing (setup +64.4 ps,
hold +7.9 ps), clock transition (50.7 ps at SS) and trunk layers, the
floorplan targets and the drop split (1.11%).

What failed on the way
----------------------

* The netlist update fed with the plain new synthesis turned all 1,605 scan
  flops back into plain flops, removed 618 buffers of the scan enable tree and
  the scan hops, tied ``scan_out[16]`` and ``scan_out[17]`` low and moved 1,114
  flops. The target netlist now carries the routed scan flops, their chain
  sources and the scan outputs' chain ends, and the ECO script stops if a
  release cell is removed or a scan flop's master or nets change.
* Repair with the whole design free resized 53 release cells, buffered 59
  nets and padded 58 release endpoints that met hold narrowly, 138 changed
  cells in all. Held to the ECO's cells and nets, it changed no release cell.
* The four-state reset check's bench expected ``ID`` = 0x50454D21 and failed
  on the patched RTL. The ECO patch now carries that bench, which also reads
  the flags as known zeros after the reset.
* The fault patches could not be applied with paths through the ``build``
  link; each fault's build step applies its patch inside the patched copy.

Not checked here: the macros' typical-only views make power, drop and paths
through macro pins estimates, as in release 1.0. DRC ran on the same sample
of windows as release 1.0. The sign-off draw of mutants did not reach the
new logic, which the four faults of the configuration cover instead.

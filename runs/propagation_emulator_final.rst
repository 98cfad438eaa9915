propagation_emulator: routed top and its sign-off timing
========================================================

``make final-top`` takes the placed top through the clock tree (``4_cts``,
see :doc:`propagation_emulator_clock_tree`), global and detailed routing on
M2 to M7 with fillers (``5_route``), and the final database, DEF, netlist,
SPEF and GDS in ``build/propagation_emulator/final/``. The partitions are
read by the views of the routed partition (``make views-group``, which now
takes ``build/channel_group/final/final`` by default), and the GDS holds the
partition's own GDS in each of the eight instances. Timing behind each stage
of the final flow:

=============================== ======== ======== ========= ======= =========
stage                           WNS ps   TNS ps   hold ps   cells   area um2
=============================== ======== ======== ========= ======= =========
placed (3_detail, ideal clocks) 87.7     0        14.1 (SS) 13,752  1,827
clock tree, repaired (4_cts)    72.6     0        5.2       16,453  2,062
global route, repaired          21.5     0        20.0      19,012  2,270
routed and extracted (final)    38.6     0        15.1      19,012  2,270
=============================== ======== ======== ========= ======= =========

Hold is the worse of the slow and fast corners from the clock tree on. The
global route ended without overflow, the detailed route without a violation,
and ``check_drc`` and the antenna check on the final database found none.
About 4,350 hold buffers went in, 2,435 behind the tree and 1,915 at global
route. Most sit on the west spine, where the early pin registers feed the
late mid stage, and on scan paths between the two trees.

What the sign-off runs showed
-----------------------------

``signoff run signoff/propagation_emulator.toml --only slack,electrical,clocks -j 4``
on the first final layout::

    FAIL  electrical   12 of 13 items passed, 144 s
            fail port_buffers: 67 ports meet logic with no buffer or pad between: reg_addr[10], ...
    FAIL  slack        36 of 42 items passed, 144 s
            fail setup/shift/SS: -1.3065 ns (at least 0), scan_in[17] to u_register_port.hold_wdata[6]$_DFFE_PP_/SI
            fail output_setup/shift/SS: -0.92965 ns (at least 0), u_register_port.u_core_ready_sync.stage2$_DFF_P_/QN to scan_out[17]
    PASS  clocks       16 of 16 items passed, 208 s

The top flow had no port buffers, and the register port's pins met its
logic directly. ``global.tcl`` now runs ``buffer_ports`` before the timed
placement. Timing repair at placement then took the buffer of ``reg_req``
out again, so the input buffers are held as they are. The output buffers
stay free: held too, they left 175 slew misses at the east and south pins,
where repair has to size them for the wire to the pin.

The shift failures came from the constraints, which timed chain 17's ports
on clk_core, so the paths into the clk_reg flops fell under the 1.25 ns
bound between the clocks. The constraints now time them on clk_reg.

The next sign-off passed with 0.9 ps of hold at the fast corner, on the
hub's step from the late east stage to the early output register, where the
flow had read 4.9 ps. The two trees stand about 25 ps apart at that corner,
and the derates of 0.95 and 1.092 on some 200 ps of tree below the centre
buffer take nearly all of it. With 10 ps in hand at global route sign-off
read 1.5 ps, and hold repair there now keeps 20 ps, for 940 more buffers.

================================ ======== ============ =========
sign-off, final layout           first    port buffers final
================================ ======== ============ =========
ports without a buffer           67       0            0
setup slack, func SS (ps)        39.8     94.8         91.7
output setup slack, func SS (ps) 164.3    84.0         85.8
setup slack, shift SS (ns)       -1.31    0.26         0.26
hold slack, worst corner (ps)    4.6 (FF) 0.9 (FF)     13.4 (FF)
port register skew, SS (ps)      36.0     35.7         36.2
port register skew, FF (ps)      23.5     25.2         26.2
clock pin slew at TT (ps)        35.6     37.3         37.8
cells                            18,247   18,025       19,012
================================ ======== ============ =========

The same command on the final layout::

    PASS  electrical   13 of 13 items passed, 159 s
    PASS  slack        42 of 42 items passed, 159 s
            note: timed by the project's Liberty views as given, not flat: channel_group
    PASS  clocks       16 of 16 items passed, 220 s
    figures: period_ns=1.25 setup_slack_ns=0.085762 hold_slack_ns=0.013351

The worst setup is the core reset's gating of the band outputs, the worst
hold the hub's east stage into the output register at the fast corner, and
the port registers stand 36.2 ps from the mean at the slow corner, against
62.5 ps.

``make check-top-clock-layers`` passes on the final layout: the 79 trunk
nets lie on M6 (2,929 um) and M7 (1,884 um) alone, apart from pin access.
``make check-top-clock-slew`` read the 2,064 pins of the trees at the three
corners in both modes: the worst is 51.1 ps at the slow corner, 43.1 at the
typical and 41.9 at the fast one. ``make check-top-clock-scripts`` and the
partition's ``make check-clock-scripts`` pass with the scripts' new level
handling. A picture of the routed top is in
``propagation_emulator_routed.png``.

Not checked
-----------

The whole sign-off was not run, and with it not ``drc`` and ``lvs`` on the
merged GDS, ``power`` and ``ir`` with the bump sources, ``equiv`` and the
logic checks of the routed netlist, or ``parasitics``, ``sdc`` and
``exceptions`` on the top. The top is timed by the partition's views, not
flat. The final layout holds over a million filler cells, which the GDS
merge and any LVS must carry.

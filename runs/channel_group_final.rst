channel_group: routed partition and its sign-off timing
=======================================================

``make final-group`` takes the placed partition through the clock tree
(``6_cts``), global and detailed routing with fill (``7_route``) and the final
database, DEF, netlist, SPEF and GDS in ``build/channel_group/final/``. The
flow repairs setup at the slow corner and hold at the fast one, in one session
with both corners. Its timing behind each stage:

=============================== ======== ======== ========= ======= =========
stage                           WNS ps   TNS ps   hold ps   cells   area um2
=============================== ======== ======== ========= ======= =========
placed (5_detail)               79.9     0        10.8      26,343  3,953
clock tree, repaired (6_cts)    46.9     0        5.2       28,795  4,171
global route, repaired          42.0     0        6.5       29,161  4,204
routed and extracted (final)    49.8     0        5.6       29,161  4,204
=============================== ======== ======== ========= ======= =========

Hold is at the fast corner from the clock tree on. The tree has 188 buffers
and a latency of 227 to 235 ps with 7.6 ps of skew by the tree builder's own
reckoning; the macros hang on it by three more. Hold repair added 2,300
buffers behind the tree and 366 at global route, nearly all on scan paths,
where a flop's QN drives the next flop's SI directly. The global route has
no overflow, the detailed route no violation, and 91,787 fillers fill the
rows around the taps.

Sign-off timing
---------------

``signoff run signoff/channel_group.toml --only slack,electrical,clocks -j 4``
on the final DEF::

    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 115 s
    PASS  clocks       10 of 10 items passed, 198 s
    figures: period_ns=1.25 setup_slack_ns=0.057419 hold_slack_ns=0.006021
    SIGNOFF PARTIAL channel_group (not signed off): 3 passed; ...

=============================== ========== ========== ==========
figure                          SS         TT         FF
=============================== ========== ========== ==========
setup slack, func (ps)          57.4       306.9      332.6
hold slack, func and shift (ps) 17.3       14.0       6.0
setup slack, shift (ns)         5.43       5.52       5.57
mean clock arrival (ps)         219        154        125
port register skew (ps)         18.8       10.3       5.8
=============================== ========== ========== ==========

The worst clock pin slew at the typical corner is 35.8 ps against 60, and
the port registers stay within 18.8 ps of the mean, against 62.5. The flow's
own figures came within 8 ps of sign-off's in setup and 0.4 ps in hold.
``make check-clock-slew`` read every pin of the tree (4,783 pins) at the
three corners in both modes: the worst is 49.4 ps at the slow corner, 39.7
at the typical and 36.5 at the fast one, the same in both modes.

A run of ``placement``, ``macros``, ``grid`` and ``routing`` (antenna is N/A
on ASAP7) passed as well. Not run here: the whole sign-off, and with it
``drc`` and ``lvs`` on the GDS, ``power``, ``ir``, the logic checks on the
final netlist and ``equiv`` of the routed netlist.

channel_group: detailed route at the register file pins
=======================================================

The first detailed route of ``make route-group`` started from a clean global
route (no overflow, setup +34.6 ps, hold +6.6 ps at the fast corner) and
stopped after four rounds with 262 violations::

    Violations left: 138 Metal Spacing on M4, 71 Short on M4, 47 Lef58EolKeepOut on M4,
      2 Cut Spacing on V4, 2 Lef58EolKeepOut on M5, 1 Corner Spacing on M4, ...
      15 at ( 25.69 1.44 ) - ( 25.74 2.76 ): pins or wires hemmed in by obstructions or supply wires

All of them lie along the west edge of ``u_delay.u_odd.u_macro``, whose pin
edge is at x = 25.640 um. The M5 track at x = 25.644 um falls on that column
of M4 pins, so the router reaches most pins with a via up to M5. The pin
alone then lacks the M4 area, and the router's patch grows inward, into the
macro's VDD and VSS bars 48 nm behind the pins. The other register file and
the record memory are reached on M4 and routed clean.

We tried the remedies on the global route's database, where a detailed route
takes a few seconds:

=============================================== ==========
variant of the detailed route                   violations
=============================================== ==========
as placed                                       258
vias kept out of pins above M1 or M3            258, 261
M4 blockage in the gap between pins and bars    797
u_odd moved by +24 nm or -24 nm                 0
u_odd moved by +48 nm (one M5 pitch)            288
M5 blockage over the u_odd pin column           0
M5 blockage over every macro's pin column       0
=============================================== ==========

``route.tcl`` now puts an M5 blockage over each macro's pin column, 20 nm
wider than the pins on each side, for the detailed route and takes it off
again before fill. The pins are then reached on M4 alone.

============================ ========= =========
                             before    after
============================ ========= =========
router violations            262       0
check_drc on the final DEF   not run   0
antenna violations           0         0
============================ ========= =========

A placement of ``u_odd`` half an M5 pitch off its present x would cure the
same fault in the floorplan. We left the floorplan as it is, so the blockage
stays in the routing step. Sign-off's ``routing`` check, run on the final DEF
with ``placement``, ``grid`` and ``macros``, passed; its ``drc`` and ``lvs``
on the GDS were not run.

channel_group views from the placed database
============================================

The top reads the partition through an abstract and three Liberty views, all
written by ``make views-group`` (``flow/channel_group/abstract.tcl``, rules in
``flow/channel_group/views.mk``). The source is the placed partition,
``build/channel_group/place/5_detail.odb``, with parasitics estimated from the
placement and an ideal clock, since the partition had no clock tree when the
views were made. ``GROUP_VIEW_STAGE`` names another database, and the script
then takes propagated clocks where it finds a clock tree and the SPEF beside a
routed database.

Each view is written in a router session of its own. A Liberty session loads
the kit libraries of its corner alone and reads a copy of the functional SDC
without the ``set_driving_cell`` lines, which the session writes beside the
view (``channel_group_slow.sdc`` and so on). The copy frees ``scan_en``, as the
partition's flow does, so the scan inputs keep their checks and the top can
time its shift paths into the partition. The session reads the corner's
derates with the SDC, but the written arcs do not carry them (see below).

Results
-------

The abstract is 132.84 x 67.77 um with 148 signal pins on M5 and M6 at their
placed shapes, 13 VDD and 14 VSS straps on M6 as supply pins, and an
obstruction over the whole outline on M1 to M6, so the top crosses on M7 only.
The partition's source database met setup by 79.9 ps and hold by 10.8 ps.

The figures below come from the views (out_sample[0] at the smallest load,
the others at the smallest slews). The placed views have no clock latency.
The routed column is a preview from the partition's first routed database
(``build/channel_group/final/final.odb`` and its SPEF), written in a scratch
folder and not installed.

=============================== ======= ======= ======= ============ ============
figure (ps)                     slow    typical fast    routed slow  routed fast
=============================== ======= ======= ======= ============ ============
minimum period                  1170.1  793.0   614.3   1200.2       621.1
clock to out_sample[0], rise    91.8    63.5    47.2    290.7        165.3
in_epoch setup                  745.4   498.1   380.7   574.4        274.2
in_epoch hold                   -103.6  -74.6   -54.9   117.6        71.9
cfg_req setup                   471.4   320.4   240.7   320.5        153.8
cfg_req hold                    -52.3   -37.0   -28.9   132.8        73.3
clock tree path, late           0       0       0       229.0        130.5
minimum pulse width, high       21957   14360   11121   111.8        58.9
=============================== ======= ======= ======= ============ ============

The fast view's clock to output is half the slow one's, so the corners did not
mix. We also wrote the routed slow view from the full SDC, with its drivers:
apart from the library's name it was the same file. This version of the
router's model writer does not count the clock port's driver into the arcs,
and the filtered copy stays so that the views are right with one that does.

Weak points and what was not checked
------------------------------------

The minimum pulse width of the placed views is tens of nanoseconds. With no
clock tree, each clock gate inside the partition drives its flops over one
unbuffered net, and the check reads the slew there. A pulse-width check at the
top fails on these views, so they serve synthesis and placement only. The
routed views read 112 ps (slow) and 59 ps (fast).

This record first said that the views carry the partition's own derates and
that the top derates the clock to output a second time. That was wrong: the
model writer leaves the derates out of the arcs, and the top derates the
instance's arcs once, as the comparison of the models with the routed
layouts in run record "Hand-off views" shows.

The views were not compared with flat timing of the top, and the LEF was not
checked for pin access by the router, since the top is not routed yet.

Top drop with the partition's pins in pieces
============================================

The whole sign-off run on the rerouted top (run record "Top sign-off, whole
run on the rerouted top") read a static drop of 2.53% on VDD and 2.60% on VSS
against the top's share of 2.0%. Its voltage and current files showed where:
the worst points were the eight partition instances themselves, worst in the
east column, while the top's own cells read at most 0.9%::

    Worstcase IR drop: 1.77e-02 V      Average IR drop: 1.55e-03 V
    u_group7 (372.249, 207.741) 0.682325 V    u_group2 (372.249, 51.837) 0.682708 V
    u_group6 (229.401, 207.741) 0.686497 V    u_group0 (86.553, 51.837) 0.688186 V

The heaviest segments, about 3.5 mA each, ran along the partitions' M6 supply
straps from the middle of each strap to the nearest M7 stack: each
partition's 24 mW entered the top's grid at the middle of each of its twelve
whole-strap pin shapes. The east column's middles lie 4 um from the nearest
VDD M7 strap, the west column's 0.85 um, which matches the spread between
columns.

The partition's grid stage now cuts the pin of each M6 strap into abutting
pieces of about 5.4 um (288 of VDD, 312 of VSS); the straps stay single wires.
The partition passed its whole sign-off again with the pieces (SIGNOFF PASS,
drop 0.44%, setup +57.4 ps, hold +6.0 ps), and the top was laid out again
from the new abstract with the same grid and bumps. The sign-off command's ir
check (``--only ir``) on that top, with the partitions at their own run's
24.07 mW::

    PASS  ir           2 of 2 items passed, 619 s
    VDD  Total power 1.99e-01 W  Worstcase IR drop 4.20e-03 V  Percentage drop 0.60 %
    VSS  Total power 1.99e-01 W  Worstcase IR drop 5.49e-03 V  Percentage drop 0.78 %

Two earlier ir runs of this change read 0.42% and 0.52%, but at a total power
of 6.7 mW: the partition's own sign-off report, from which the top takes the
partitions' power, was absent in one (a scratch copy of the build) and being
rewritten in the other. They are not counted. The top's ir figure depends on
the partition's whole run, which must therefore finish first; ``make
signoff`` runs the levels in that order.

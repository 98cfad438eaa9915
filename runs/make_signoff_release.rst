make signoff from a clean checkout of release 1.0
=================================================

``make signoff`` ran once in a fresh clone of the release commit, 9a9a0d6,
with ``build/`` linked to an empty folder, on seven cores (``THREADS=7``,
``SIGNOFF_JOBS=6``) while a CI rehearsal of the same commit used the others.
It rebuilt both levels from the RTL to the merged GDS, ran the whole sign-off
of the partition and then of the top, and then the project's own scripts.
``make handoff handoff-check`` followed in the same clone.

============================== ==================================================
step                           result
============================== ==================================================
``make signoff``               exit 0 in 55 min 57 s
partition                      SIGNOFF PASS channel_group: 29 passed; not
                               applicable: frozen, antenna, rebuilt, levels,
                               faults
top                            SIGNOFF PASS propagation_emulator: 30 passed; not
                               applicable: frozen, antenna, rebuilt, faults
own scripts                    all 11 passed
``make handoff handoff-check`` exit 0 in about 3 min; models within 6.42 ps late
                               and 0.48 ps early of the routed top
CI rehearsal, same commit      ``bash .ci/run`` exit 0 in 12 min 8 s
============================== ==================================================

The final DEFs of both levels came out byte for byte those of the layouts
signed off in the release runs (sha256 d8e6dd3f of the partition, 183634f4
of the top), and the record check of both runs found every main figure
within 2% of ``runs/signoff.csv``. So the README's figures stand as they are:

================================= =============== ================ =============
figure                            README          this run         own script
================================= =============== ================ =============
partition setup, hold             +40.5, +7.2 ps  +40.5, +7.2 ps
top setup, hold                   +124.2, +3.6 ps +124.2, +3.6 ps
drop, partition and top           0.41%, 0.69%    0.41%, 0.69%     sum 1.10%
flat timing setup, hold           +64.4, +7.9 ps                   +64.4, +7.9 ps
clock transition, partition, top  49.0, 50.7 ps                    49.0, 50.7 ps
SLVT share of the design          0.12%                            0.12%
================================= =============== ================ =============

Beside this run, two more DRC draws of the partition's final layout (``--only
drc`` with seeds 2 and 3, 36 of 98 windows each) passed, as the default draw
did; how far the draws overlap was not worked out.

make signoff from a clean checkout
==================================

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit 856f069 with an empty ``build/``, on eight cores.
It synthesized and laid out both levels to GDS (the top through its slew ECO
stage, which again resized the one ``test_mode`` inverter), ran the whole
sign-off at each level and then the project's own scripts. It finished in
50 minutes with exit status 0, and wrote the same ``runs/signoff.csv`` as the
third runs (run record "Whole sign-off of both levels, third runs"), figure
for figure.

Lines from its log::

    SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS propagation_emulator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan_shift: 2 passed, 0 failed
    scan_shift: 18 passed, 0 failed
    reset_xcheck: 29 passed, 0 failed
    flat_timing: func  SS setup wns     49.9 ps  tns        0.0 ps  ok
    flat_timing: func  FF hold  wns      6.4 ps  tns        0.0 ps  ok
    slvt_share: whole design                251696      347   0.14% ok
    ir_split: sum         1.224%   < 3.0  ok
    check_floorplan: all targets met (148 pins, 3 macros)
    8 passed, 0 failed
    PASS clock trunk wire on M5, M6 only
    PASS func SS: worst 49.4 ps at u_records.u_memory.u_macro_clock_buffer/A
    PASS clock trunk wire on M6, M7 only
    PASS func SS: worst 51.5 ps at clkbuf_leaf_3_clk_reg/A
    own checks failed: none

The twelve flat timing sessions (two modes at three corners) all read ``ok``;
the worst setup was +49.9 ps (func, SS) and the worst hold +6.4 ps (func, FF).

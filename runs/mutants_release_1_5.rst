Surviving mutants of release 1.5
================================

The coverage and mutants checks of ``propagation_emulator_16`` pass with the
derivative's testbench, its model and its run list. The configuration draws
its mutants over the whole derivative, the four release 1.2 partitions and
the new top together. The first run left six survivors, two of which a port
can show. Both now fail a run, and the four left were traced to the ports
with no difference found. Numbers are those of ``mutants/mutants.csv``; the
draw did not move between the runs.

=========================== ============ ============
figure                      first run    last run
=========================== ============ ============
lines                       99.9%        99.9%
branches                    99.8%        99.8%
mutants, all                26 of 30     27 of 30
mutants, control            18 of 20     19 of 20
=========================== ============ ============

The bars are 90% of lines and branches, 26 of 30 and 14 of 20. The one
unreached point is the ``default`` item of the magnitude table in
``sine_table.sv``, whose index never exceeds 256. The twelve runs take 2.6 s
of simulation together, against the bar of 40 s.

Caught by new checks
--------------------

Mutant 29 holds ``out_live`` of section 0 at 1 in ``u_group3``
(``allpass_section.sv:97``). Section 1 of that group then never sees its
channel drop out of the live state, so it keeps its output and its last input
through a stop. The design specification ("Allpass sections") asks that x'
and y' read as zero at the first sample after a channel goes live. The
extreme rig of the testbench leaves section 1 at a = -1, where the mutant
holds -32,767 through the stop, but its hold record had a = 0 in section 1,
which multiplies y' by zero at the restart. Section 1 now has a = 0.5 until
it goes to -1. The mutant fails ``band_flags`` at the restart after the stop
and ``band_timing`` at the restart after the core reset (the coefficient rings
keep their values through a reset)::

    MISMATCH band_flags: instant 9349 L5: I 16384 Q 16384, expected I 0 Q 0 (live 0x0000ffff)

Mutant 96 inverts ``span[j] == 4`` for j = 2 in the lower clamp of
``u_group2``'s delay buffer (``delay_buffer.sv:119`` of the release 1.2
partition). With the delay held at 4.0 the window normally moves by one
sample a visit, and the first of the comparisons takes priority, so the
mutant shows only when a channel enters the lower clamp with its window more
than three samples away. It then advances the window by two instead of
reloading it. ``delays`` ran only groups 0 and 1. It now runs all four groups
and drives channels 5, 9 and 14 through jumps into both limits, from far
(90.0 to 0.0, 8.0 to 3.5) and from a few samples off (6.0 to 2.0, 5.0 to
1.0, 123.0 to 127.0)::

    MISMATCH delays: instant 7741 L5: I -35 Q -779, expected I -98 Q -765 (live 0x0000423f)

Not visible at the ports
------------------------

All four lie in release 1.0 logic of the partition and fall in classes that
run records "Surviving mutants" and "Surviving mutants of release 1.3" gave
for the 32-channel part. The reasons below are restated for the four groups
at 1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 50

   * - ID
     - RTL line and instance
     - mutation
     - reason
   * - 2
     - ``group_config.sv:64``, ``u_group3``
     - ``stop_count[1]`` inverted in ``stop_count != 0`` of ``gate_enable``
     - The datapath gate stays open after a stop, except for the one edge at
       ``stop_count == 2``, 28 cycles after the stop strobe. The datapath's
       control flops are held in reset by the run pipeline or ``clear`` and
       have drained to zero by then. The data registers that keep clocking
       belong to channels that are not live, and a channel becomes live only
       through a switch that loads all its rings. Only power changes.
   * - 4
     - ``parameter_ramp.sv:132``, ``u_group0``
     - ``pipe_valid`` shift ignores ``clear``
     - Stage 0 is held at zero by the run pipeline, so after a stop the 17
       stages are empty before ``clear`` rises 22 cycles after the stop
       strobe. In a core reset the gate is open for the whole reset, at
       least 32 cycles for the minimum of 40 ns, and eight cycles after it,
       which flushes the shift. Only a core reset shorter than the
       specification's minimum could leave a valid bit behind.
   * - 21
     - ``delay_buffer.sv:241``, ``u_group2``
     - ``sample_valid && instant_0[0]`` stuck at 1 in ``write_odd``
     - The odd word of samples 4k + 2 and 4k + 3 is also written at sample
       4k + 2, with the wrong pair, one visit before the right write
       replaces it. A read at the edge of the wrong write returns the old
       contents, and the read at the next visit reaches samples n - 127 to
       n - 2 only (design specification, "Delay buffer and tap window").
       The writes without ``sample_valid`` fall in a stopped group and are
       masked by the written-sample count after a restart.
   * - 98
     - ``group_config.sv:80``, ``u_group0``
     - ``clear`` never raised after a stop
     - ``clear`` would rise 22 cycles after the stop strobe, when the last
       sample has left the output register. Every flop it resets is fed from
       a stage held in reset by the run pipeline and is already zero, and
       core reset still raises it.

How they were traced
--------------------

A wrapper put the derivative's RTL and the sign-off command's mutated netlist
side by side under the testbench, with the netlist's mutant chosen by
``+signoff_mutant=N``. The testbench sees the RTL, and the wrapper compares
``band_valid`` at every falling edge of ``clk_core``, ``band_sample`` while
``band_valid`` is high, and ``reg_ack`` and ``reg_rdata`` at every falling
edge of ``clk_reg``. Both copies start from all ones. Over the twelve runs
the unmutated netlist and mutants 2, 4, 21 and 98 differed at no port. The
comparison was seen to fail: mutant 29 differed in 17 band samples in each of
``band_flags`` and ``band_timing``.

What failed on the way
----------------------

The first version of ``band_extremes`` expected -131,072 in both components
with the rotator at 0 degrees. The rotator gives -32,767 there, since
(-32,768 x 32,767 + 16,384) >>> 15 rounds to -32,767, and the sums read
-524,272 before scaling. No angle gives -32,768 in both components, because
the sine table's largest entry is 32,767. The rig now reaches -32,768 through
the rotator's saturation, in I at 315 degrees and in Q at 45 degrees, and
+32,767 in both at 180 degrees, so that each band reads -131,072 and 131,068
in each component.

The first mutants run reached 26 of 30, exactly on the bar, with mutants 29
and 96 among the survivors. A second run took 44 minutes instead of six,
with the machine's load average near 45. The figures of the three runs
agree except where the new checks caught 29 and 96.

Not checked
-----------

The reasons for 2, 4, 21 and 98 are reasoning on the RTL backed by the
twelve runs above, not proofs, and the sign-off command's analysis settled
none of them. No exploration with random sequences was run for this
release. The cycle in which a misaligned strobe sets ``strobe_misaligned``
lies inside the design, so ``band_timing`` checks only that a clear against a
sweep of misaligned strobes turns over once and keeps the strobes well after
the clear. It turns over between strobes at the pins three and two cycles
ahead of the clear's execution.

Commands
--------

The patched sources come from ``make dv-source``, and the checks ran as
``signoff run signoff/propagation_emulator_16.toml --only design,bench`` and
``--only coverage,mutants``, each with ``-j 4`` on four cores. The
side-by-side bench was built from the same files as the sign-off's mutant
bench, with the wrapper and the netlist's top renamed, and run as ``bench
+test=NAME +period_ns=1.25 +verilator+seed+1 +verilator+rand+reset+1
+signoff_mutant=N``. The wrapper stays outside the repository.

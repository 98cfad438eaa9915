Surviving mutants
=================

The sign-off command's mutants check passes at both levels, but some drawn
mutants survive the testbench. Each survivor was traced from its RTL line to
the ports. Two now fail a new check; for the others no port shows a change
within the specification, and they stay listed here as known weaknesses of the
testbench. Numbers are those of ``mutants/mutants.csv`` in the whole runs.

======================== ============ ============ ============ ============
level                    all, before  all, after   control,     control,
                                                   before       after
======================== ============ ============ ============ ============
channel_group            27 of 30     27 of 30     14 of 20     15 of 20
propagation_emulator     26 of 30     27 of 30     18 of 20     18 of 20
======================== ============ ============ ============ ============

The bars are 26 of 30 and 14 of 20. Coverage stayed at 99.9% of lines and
99.8% of branches at both levels, and the ten runs take about 4 s together.

Caught by new checks
--------------------

Top 12, the register port's core-side reset stuck inactive, is caught in the
``resets`` run. The bench writes a group register and pulses ``rst_reg_n``
1.5 ns after the ``clk_reg`` edge that takes the request. The reset reaches
the core half at once, before the request has crossed its three-stage
synchronizer, so the write must be dropped without an acknowledge and the
register must read back its old value. The mutant executes the write.

Partition 95, the burst's slot address reloaded in every cycle, is caught in
the ``races`` run. Channel 0 gets a record tagged for epoch e + 1 in its slot
for epoch e, with the last word committed in a race against a strobe at twelve
offsets, and channel 1 gets the same record in its own slot with the same
input. Where the record is staged, its two bands must agree in every cycle for
240 cycles. The mutant reads the last word from the next slot. The check only
bites where a strobe lands in the first two cycles of a burst (2 of the 12
offsets with this RTL), and the specification does not promise that a
misplaced record is ever staged, so a timing change could make it go quiet
without failing.

Not visible at the ports
------------------------

============================== ====================================================
mutant                         why no port shows it
============================== ====================================================
partition 13, ``out_slot[1]``  The partition's ``out_slot`` output is left
stuck at 1                     unconnected at the top, so only a bench of the
                               partition alone could see it. The output serves no
                               reader at the top, which is a finding in itself.
partition 24 and 104, top 2:   The datapath clock gate stays open, or closes a few
gate enable held or closed     cycles early, after a stop. Every control flop of
early                          the datapath is reset by the run pipeline or by
                               ``clear`` and has drained to zero by then; the data
                               registers that are not reset are reloaded or masked
                               before use. Only power changes.
partition 91 and top 106:      ``clear`` never rises after a stop. It rises 22
``clear`` never set            cycles (14 + 4N) after the stop strobe, when every
                               flop it resets is already zero, since each is fed
                               from a stage held in reset by the run pipeline.
partition 107, top 7 and 99:   The valid shifts ignore ``clear``. After a stop they
valid shifts ignore ``clear``  are empty before ``clear`` rises; in a core reset
                               the gate is open and the groups stay in reset for
                               at least 32 cycles (40 ns minimum), which flushes
                               the 18- and 4-stage shifts. Only a reset shorter
                               than about 22 ns, outside the specification, would
                               show them.
partition 96, ``sample_valid`` A buffer write also needs an odd instant, which is
stuck at 1                     zero from one cycle after the stop strobe. The one
                               extra word lands in a stopped group's buffer and is
                               masked by the written-sample count after a restart.
partition 108, ``span == 4``   At exactly 4.0 samples of delay the window is
stuck at 0                     reloaded instead of advanced; the interpolator is
                               exact at both ends of the interval, so the output is
                               the same, and the window base agrees again at the
                               next visit.
top 23, odd word also written  The wrong word overwrites samples n - 128 and
at instants 2 mod 4            n - 127 and is replaced at the channel's next visit,
                               before any read can reach it.
partition 8, inverted clock on The staging register captures on the falling edge
a staging register's gate      inside its load cycle, where the memory output is
                               already stable, and no reader uses the register in
                               that cycle.
============================== ====================================================

The arguments above are reasoning on the RTL, with cycle counts from the
specification; none is a proof. The sign-off command's own analysis, which
replaces mutants that it proves change no output, did not settle them.

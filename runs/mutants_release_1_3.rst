Surviving mutants of release 1.3
================================

The mutants check of ``channel_group_900`` and ``propagation_emulator_900``
passes, and ten drawn mutants survive the grade's testbench and its reset
sweep: partition 8, 22, 91, 98 and 108, and top 8, 21, 24, 100 and 107
(numbers of ``mutants/mutants.csv`` in the last sign-off runs). All ten lie
in logic of release 1.0, and each falls in a class that run record
"Surviving mutants" gave for that release. We traced each from its RTL line
to the ports, and for each we compared the ports of the RTL with those of
the mutant in one simulation. No port sequence within the design
specification shows any of them, so no test was added. The testbench, its patches, the configurations
and the RTL are unchanged, and the scores stand as they were:

======================== ============ ============ ============ ============
level                    all, before  all, after   control,     control,
                                                   before       after
======================== ============ ============ ============ ============
channel_group_900        28 of 30     28 of 30     17 of 20     17 of 20
propagation_emulator_900 27 of 30     27 of 30     18 of 20     18 of 20
======================== ============ ============ ============ ============

The bars are 26 of 30 and 14 of 20. Top 4, the record memory's gate enable
held high, is set aside by the sign-off command and is not counted.

How they were traced
--------------------

The partition's mutants are judged by the top-level testbench with the
partition at ``u_group0``, and the mutated netlist replaces
``channel_group``, so all eight groups carry the mutant and only the top's
ports count. Each top mutant sits in one group (``u_group0``, ``u_group2``,
``u_group3`` or ``u_group7``).

For every survivor a scratch copy of the grade's sources got the mutation by
hand, and a wrapper put that copy beside the unchanged RTL under the
testbench. The testbench sees the RTL, and the wrapper compares the mutant's
``band_valid``, ``band_sample``, ``reg_ack``, ``reg_rdata`` and
``scan_out`` with it at every falling edge of both clocks. It also compares
each group's ports, ``out_band`` and ``out_sample`` only while
``out_valid`` is high, and counts their differences while it is low
separately. The same wrapper then ran with the sign-off command's own
mutated netlists (``+signoff_mutant=N``) in place of the hand copies, so
the top's mutants sit in their drawn group. Both copies start from all ones
(a first pass of the twelve runs and the sweep over the hand copies started
from random states and found no difference either). From random starts the
two copies also differ where the RTL's output depends on registers that are
never reset (below).

Besides the grade's twelve runs and the reset sweep at 1.111 ns, an
exploration run drove random sequences of 80 steps: ``GROUP_RUN`` writes,
strobes 4 to 420 cycles apart, records for the next two epochs with delays
near 4.0 and 125.0 samples, ``CHANNEL_BAND`` writes, core resets and both
resets of 40 to 59 ns, register resets and status reads. Ten seeds kept every
strobe on a slot-0 sample as the specification requires, and four more also
sent strobes a number of cycles after the previous one that is not a
multiple of four. The comparison was seen to fail: a planted mutant that
also writes the even memory at instants 3 mod 4 differed at the ports in all
sixteen exploration seeds it ran, top 9 (caught by the sign-off) in every
run, and partition 2 (caught) in ten of the twelve testbench runs. The
unmutated netlist (``+signoff_mutant=150``) differed in none.

The survivors
-------------

Lines are those of the grade's copy of the sources. "Runs without a
difference" means the twelve runs, the reset sweep and the fourteen
exploration seeds, with no difference at a top port.

.. list-table::
   :header-rows: 1
   :widths: 6 8 14 20 8 34 10

   * - ID
     - level
     - RTL file and line
     - mutation
     - at the ports
     - reason
     - run
   * - 8
     - partition
     - ``clock_gate.sv:9``, the gate of ``g_channel[0].g_word[1]`` in
       ``record_queue.sv:219``
     - staging word 1 of channel 0 clocked by the inverted core clock
     - no
     - The word captures on the falling edge inside its load cycle, where the
       memory output is already stable, so it takes the same data half a
       cycle early. The rings read a staging register only while its record
       is staged or held (from the strobe to 12 + 4N cycles after it), and no
       burst loads a channel that is full or held, so no reader samples the
       register in its load cycle.
     - runs without a difference
   * - 22
     - partition
     - ``group_config.sv:68``
     - ``stop_count != 0`` stuck at 1 in ``gate_enable``
     - no
     - The datapath gate never closes. Every control flop of the datapath is
       held in reset by the run pipeline or ``clear`` and has drained to zero
       before the gate would close; registers that are not reset keep
       clocking, but a stopped group's channels are not live, and a channel
       becomes live only by a switch that loads all its rings. Power changes,
       and ``out_band`` follows the slot counter while ``out_valid`` is low.
     - runs without a difference
   * - 91
     - partition
     - ``group_config.sv:67``
     - ``stopping`` stuck at 1
     - no
     - ``stop_count`` is reloaded every cycle, so the gate never closes (as
       22) and ``clear`` is not raised after a stop (as top 107). Core reset
       still raises it.
     - runs without a difference
   * - 98
     - partition
     - ``group_input.sv:38``
     - ``sample_valid`` stuck at 1
     - no
     - Buffer writes also need an odd ``instant_0``, which is zero from the
       second cycle after the stop strobe. The one extra write, in the cycle
       after that strobe, puts the strobe's own pair into the stopped group's
       buffer, and after a restart the written-sample count masks it until it
       is overwritten.
     - runs without a difference
   * - 108
     - partition
     - ``group_config.sv:68``
     - ``cfg_run || running`` stuck at 1 in ``gate_enable``
     - no
     - The same function as 22: ``gate_enable`` is constant high.
     - runs without a difference
   * - 8
     - top
     - ``parameter_ramp.sv:132``, ``u_group0``
     - ``pipe_valid`` shift ignores ``clear``
     - no
     - Stage 0 is held at zero by the run pipeline. After a stop the shift is
       empty 17 cycles later, before ``clear`` rises at 22. In a core reset
       the gate is open and ``clear`` high for at least 36 cycles (40 ns at
       1.111 ns) and eight more after the release, which flushes the 17
       stages.
     - runs without a difference
   * - 21
     - top
     - ``group_config.sv:68``, ``u_group3``
     - ``stop_count[1]`` inverted in ``stop_count != 0``
     - no
     - The gate stays open except for the one edge at ``stop_count == 2``
       (28 cycles after a stop, 6 after reset), when the datapath has
       drained. Otherwise as 22.
     - runs without a difference
   * - 24
     - top
     - ``delay_buffer.sv:241``, ``u_group2``
     - ``write_odd`` also at instants 2 mod 4 and without ``sample_valid``
     - no
     - The wrong word goes into the odd word of samples 4k + 2 and 4k + 3 one
       visit before the right one replaces it. A read at the edge of the wrong
       write returns the old contents, and the read at the next visit reaches
       samples n - 126 to n - 2 only (design specification, "Delay buffer and
       tap window"). Writes after a stop are masked by the written-sample
       count, as for 98.
     - runs without a difference
   * - 100
     - top
     - ``group_output.sv:29``, ``u_group7``
     - ``tag_valid`` shift ignores ``clear``
     - no
     - It is fed from ``phase_valid``, which ``clear`` and the run pipeline
       empty first, so it drains as for top 8. The eight edges of ``clear``
       after any reset's release already flush its four stages.
     - runs without a difference
   * - 107
     - top
     - ``group_config.sv:84``, ``u_group0``
     - ``clear`` never raised after a stop
     - no
     - Equivalent from reset. ``clear`` would rise 22 cycles after the stop
       strobe, the edge at which the last sample leaves the output register,
       when every flop that it resets is already zero. Until the next strobe
       those flops only take zeros, and core reset still raises ``clear``.
     - runs without a difference

Differences outside the specification
-------------------------------------

Two kinds of difference did show, both where the specification defines no
output, so neither gives a test.

After a misaligned strobe the gate survivors (partition 22, 91 and 108, and
top 21 when every group carries it) change ``band_sample`` while
``band_valid`` is high: three of the four seeds that sent such strobes showed
it, with 15,475 differing port samples for each of the partition's three
mutants. While a group is stopped the rings of its channels that are not live keep
ramping through the open gate, where the RTL freezes them, and a strobe off
the four-cycle frame shifts those ring entries into live slots. The RTL
itself depends on the same unreset entries there: two copies of it that
start from different random states differ after a misaligned strobe in four
seeds of four, and agree in all four once the strobes stay aligned. The
testbench suspends its band checks after a misaligned strobe for this
reason, and ``strobe_misaligned`` in ``STATUS`` reports the event.

At the partition's own ports the same gate survivors change ``out_band``
and ``out_sample`` while ``out_valid`` is low (2.7 million differing samples
in the aligned exploration runs of partition 22), since ``out_band`` follows
the slot counter through the open gate instead of holding. The hub masks
both with ``out_valid`` and its own run bit, and the specification gives the
band only for a valid sample.

Top 8 could leave valid bits in its last stages only after a core reset
pulse of a few nanoseconds, far below the specification's 40 ns. Even then
they would leave the group within 17 cycles of the strobe that restarts it,
ahead of the hub's copy of the run bit 22 cycles after that strobe, so at
most the group's own ``out_valid`` would show them. That is reasoning on the
RTL and was not simulated.

Commands
--------

The patches were applied to a copy of the sources in a scratch build folder,
``make sg-source BUILD=<scratch>``, which ran cleanly and gave files equal to
``build/speed_900/source``. The side-by-side benches were built with
Verilator as the sign-off command builds the testbench (``--binary --timing
--timescale 1ns/1ps --x-initial unique --x-assign unique``), from the sim
models, the RTL with its top renamed, the mutant copy or the sign-off's
``mutants/mutated.v`` with its modules renamed, the wrapper, the model and a
copy of the grade's testbench with the exploration run added. Each run was
``bench +test=NAME +period_ns=1.111 +verilator+seed+1
+verilator+rand+reset+1`` with ``+signoff_mutant=N`` (or the copy's own
switch) and, for the exploration, ``+seed=S +steps=80`` and ``+aligned``,
from the repository's root on at most four cores. The scratch copies, the
wrapper and the exploration run stay outside the repository and are not
kept, so these runs can't be repeated from a checkout.

Not checked
-----------

None of the reasons is a proof: they are reasoning on the RTL backed by the
simulations above, which cover the sequences drawn and no others. The
sign-off command's own analysis, which replaces a mutant that it proves
changes no output, settled none of the ten. The extra bench that sweeps the
reset at the core period counts in the mutants check only outside a
release, as before.

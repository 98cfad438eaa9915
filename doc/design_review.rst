Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by reading the plan alone. Each row below is a fault that was shown
with a concrete failing case, the fix that the specification now carries, and
the test or run that covers it. Rows R1 to R13 come from the first review,
rows S1 to S5 from the second, and rows C1 to C9 from a read of the signed-off
layouts and their scripts before the closure at fixed outlines. Rows E1 to E9
come from a review of the release 1.1 change (the band saturation flags) and
of its ECO plan, made against a draft of the RTL change before the patch was
written. Rows L1 to L9 come from a review of the release 1.2 recovery plan
(section "Power and area recovery in the partition, release 1.2" of the
documents) against the requirements, made before the first layout of the
recovered partition. Rows T1 to T8 come from a review of the 900 MHz
speed-grade plan (section "900 MHz speed grade, release 1.3" of the
documents) against the requirements, made after the placement study and the
first layout of the 900 MHz partition, on their reports. Rows P1 to P16
come from a review of the spare-cell and metal-change plan (section "Spare
cells and the first metal change, release 1.4" of the documents) against the
requirements, made on the plan and on the first spare layouts of both
levels, before the metal change was written and before the spare top was
signed off. Rows D1 to D4 come from the review of the plan's section on the
sixteen-channel derivative and its locked limits, and rows D5 to D10 from a
review of the derivative's plan (section "Sixteen-channel derivative,
release 1.5" of the documents, with the specification's and the
interface's sections on it) against the requirements, made before the
first layout of the derivative's top.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The allpass state x' and y' is data and is never reset. In a four-state
       simulation y' = X makes every later output X, and in silicon old state
       decays for up to 22,700 samples at a = 2047/2048.
     - high
     - The state reads as zero while a channel is not live and at its first
       live sample, so the recursion restarts from a known state.
     - Testbench run ``resets`` compares every band output with the model from
       the first instant after each reset; the sign-off gate-level runs start
       from random states and from all ones.
   * - R2
     - A core reset two cycles after the core executed a register write: the
       write is acknowledged though the reset cleared it, or executed twice.
     - high
     - The handshake state in both domains is reset by the register reset
       alone. An access not yet executed waits for the core to leave reset,
       and is executed exactly once.
     - Testbench run ``reset_sweep`` sweeps a core reset over every cycle of a
       read and of a commit and checks that each executes once.
   * - R3
     - A record for epoch e+1 committed after strobe e+1 is applied at e+2 and
       the channel stays one epoch behind. A lost or extra strobe shifts every
       channel for good.
     - high
     - Records carry complete flags and an 8-bit epoch tag, the prefetch drops
       stale records, and a staged record applies only at its own epoch.
     - Testbench run ``epochs``: a late record, a stale tag, a lost strobe and
       an extra strobe.
   * - R4
     - A group gated while idle holds out_valid, out_band and its last sample,
       so the band sum gains four copies of it in every instant.
     - high
     - The hub masks each group with its own pipelined copy of the run bit and
       frames bands with its own slot counter. Groups start and stop only at a
       strobe, through a datapath reset with the clock running.
     - Testbench run ``groups`` stops and restarts groups in mid-traffic.
   * - R5
     - Delay 20.0 followed by a record starting at 60.0: slewing one sample a
       visit puts 40 samples at the wrong delay.
     - medium
     - The tap window is reloaded from two words in the switching visit, off
       centre by one sample when the new window starts on an odd sample.
     - Testbench run ``delays`` (steps, clamps at 4.0 and 125.0, ramps across
       both limits) and ``resets`` (both limits after each reset).
   * - R6
     - a = 0.5 with the input stepping from -20,000 to +20,000: x - y' = 40,000
       overflows the 16-bit operand.
     - medium
     - Superseded by S1: x - y' and y saturate to 16 bits, and the model uses
       the same rule.
     - Testbench run ``saturation``: full-scale steps and tones at a = 0.5.
   * - R7
     - Strobes every 64 cycles need 32 records an epoch, which the register port
       cannot supply, so every channel underflows after 17 strobes.
     - medium
     - 64 cycles is the burst spacing with filled queues. The sustained epoch
       period follows from the register port (about 31 us).
     - Testbench runs ``workload`` (refills at the port's rate) and ``queues``
       (fifteen records queued a channel, sixteen strobes 64 cycles apart).
   * - R8
     - With a synchronous assertion, reg_ack can rise one or two cycles after
       rst_reg_n falls. The same held for rst_core_n until release 1.6: the
       core reset reached clk_reg only as the core logic's reset state, on a
       synchronizer apart from the done level's, so when rst_core_n fell
       between an access's execution and its acknowledge, reg_ack rose one
       or two clk_reg edges later, during the reset, and again after it.
     - medium
     - Reset synchronizers assert asynchronously and release synchronously,
       and reg_ack is gated by the register-domain synchronizer output. From
       release 1.6 rst_core_n has a synchronizer on clk_reg too, whose
       output gates reg_ack as well.
     - Testbench run ``resets`` checks reg_ack and band_valid 1 ps after each
       reset falls; the four-state reset check of the project's own scripts.
       Testbench run ``reset_ack`` drops a core reset in every clk_core cycle
       from an access's execution to its acknowledge; sign-off ``faults``
       (``ack_unmasked_in_core_reset``) in each delivered top.
   * - R9
     - Top pin registers clocked after the partitions' insertion delay (about
       450 ps) need 612 ps against the 587.5 ps left of the 625 ps output budget.
     - medium
     - The west pin registers and east output registers hang on an early
       branch of the top clock tree.
     - Sign-off port budgets and flat timing at every corner, once the top's
       clock tree is built.
   * - R10
     - Groups 2 and 7 drive their east pins onto the die edge with no top area
       to turn towards the hub.
     - medium
     - An east strip beside the east column.
     - Top floorplan check (strips and pin sides) and top routing.
   * - R11
     - A repeater in the middle of a horizontal channel has no rails, and cells
       in 10 um vertical channels lie beyond the 30 um tap distance.
     - medium
     - Horizontal channels and strips carry rails, straps and taps. Vertical
       channels are routing only, under hard blockages, and the strips are at
       least 16 um wide.
     - Top floorplan check (no cell or row in a vertical channel), top
       placement and the sign-off tap rule.
   * - R12
     - At 0.135 um2 a cell, the 54% core is 133 x 66.5 um, lower than the
       67.2 um that the two stacked 1R1W macros need.
     - medium
     - The synthesized cell area decides the macro arrangement: stacked at the
       west edge from about 3,600 um2, side by side in the south-west below.
     - Partition floorplan at the first synthesis: 3,365 um2 of cells, so the
       macros stand side by side (runs).
   * - R13
     - Adding the end-of-life derate to OCV gives 1.12 where the aged and
       varied delay is 1.07 x 1.05 = 1.1235.
     - medium
     - Late SS cell derate 1.1235, late FF clock-cell derate 1.092, early 0.95,
       and 10% more on the typical-only macros.
     - The derate script's own test (``make check-constraints``), which reads
       the derates back and fails on a bad corner, and the sign-off sdc check.
   * - S1
     - Peak gain of one allpass section is 1 + 2|a|. With a = 0.5 and the input
       alternating at +-16383, x - y' reaches -49,149 and wraps, and the error
       recirculates; a second section can overflow y itself.
     - high
     - Both x - y' and y saturate to 16 bits in every section, in the
       specification, the model and the RTL.
     - Testbench run ``saturation`` (a = 0.5 with a tone at a third of the
       sample rate and full-scale steps); the allpass unit bench with the
       alternating input at 16383.
   * - S2
     - Complete bits kept in the record SRAM survive a core reset, so a stale
       record with a matching tag applies after the reset without underflow.
     - high
     - The 64 complete flags of a group are flops cleared by core reset.
     - Testbench run ``resets``: records queued before a core reset never apply
       after it.
   * - S3
     - The asynchronous assertion of the core reset reaches live handshake
       flops at any phase, so one flop sees the gated request and another the
       ungated one, and an access is acknowledged but never executed.
     - high
     - Each reset is synchronized on both edges into every domain that uses
       it. Forwarding and acknowledgement stop one cycle before the core logic
       is reset, and the reset lasts at least 40 ns.
     - The sign-off crossing check of the top, which found the forwarding
       gate still on the raw synchronizer output (now on the registered
       reset), and the testbench run ``reset_sweep`` over register transfers.
       An RTL simulation shows no metastability, so the sweep covers the order
       of events only.
   * - S4
     - A stopped group with its clock gated cannot take records, and restarts
       without the epoch number, so a record numbered 121 never matches.
     - high
     - Configuration, record queue, staging registers and the epoch and slot
       counters run on the ungated clock and are reset by core reset only.
       Only the datapath is gated and reset at stop and start.
     - Testbench run ``groups`` loads a stopped group and starts it at a chosen
       strobe with its record.
   * - S5
     - A channel started with a delay of 100 samples reads unwritten or old
       delay-buffer words for about 100 samples and puts them in the band sum.
     - medium
     - Each channel counts its samples written since the group started
       (saturating at 255) and replaces older taps with zero.
     - Testbench run ``groups`` restarts a group at a delay of 125 samples
       after an earlier run filled its buffer.
   * - C1
     - The partition's core was sized from the synthesized netlist, but stage
       ``3_scan`` then makes all 4,359 flops one site wider, so global
       placement started at 57.7% and not at the planned 54%; the floorplan
       check passed because it measured the synthesized netlist too.
     - medium
     - The core is sized, and the check measures, by the cells that enter
       global placement (the DEF of stage ``3_scan``), taps left out: 54.3%.
     - ``make check-floorplan`` on the placed partition; ``make check-scripts``
       fails a die one row taller and a turned record memory.
   * - C2
     - The floorplan recomputed the outline from synthesis on every run, so a
       change to synthesis would move the pins, the top's slot grid and the
       bump map; the signed-off partition was already one site narrower than
       the documented core.
     - medium
     - Both outlines are fixed numbers derived in the design specification,
       section "Floorplan": partition die 137.322 x 69.930 um, top die
       472.446 x 250.290 um. The top's floorplan stops if the partition's
       outline gives another die.
     - Both floorplan checks compare with the fixed numbers and fail the
       faulty cases in ``make check-scripts`` and ``test-own-checks``; the
       sign-off goals on ``die_area_um2``.
   * - C3
     - Hold repair made up the whole size excess: about 2,680 hold buffers in
       each partition, most on scan hops between two leaf buffers, and about
       4,000 at the top, half of them from a 20 ps margin at global route.
     - medium
     - Chains are stitched again along the built clock tree, leaf by leaf;
       hold repair may use the kit's delay cells; the top's margin at global
       route is 10 ps. Hold cells fell to 971 and 1,369.
     - Run record "Closure at the fixed outlines", with the hold cells by
       class before and after (``scripts/hold_buffers.tcl``) and the scan hop
       breakdown (``scripts/hold_breakdown.tcl``).
   * - C4
     - The macros' typical-only views got the further 10% on their delays
       alone; their 50 ps setup and hold checks were used unchanged at SS and
       FF, while the partition's hold WNS was +6.0 ps.
     - medium
     - The derate script scales the macros' setup and hold checks by the same
       10% at every corner (hold 55 ps), and every figure through macro pins,
       power and drop is marked as an estimate.
     - ``make check-constraints`` prints the macro derates per corner; run
       record "Closure at the fixed outlines".
   * - C5
     - The written reason for the resets' "other" crossing counted 32 cycles
       of the shortest reset for all logic, but the 40 ns register reset is
       four clk_reg cycles, three if the capture resolves late, and the
       core-side register reset was not listed.
     - low
     - Each of the three registers behind a reset synchronizer has its own
       crossing entry with its true cycle count and what it must clear; one
       cycle clears every register the resets reach.
     - The sign-off crossing check; testbench runs ``resets`` and
       ``reset_sweep`` with every reset at 40 ns.
   * - C6
     - ``scan_en`` was held by case analysis in both modes, so no mode checked
       that its tree reaches the SE pins of about 36,000 flops within a cycle.
     - medium
     - In ``shift`` it is an input on the shift clocks with the scan data's
       budget; the flow gives it a buffer tree at each level.
     - Sign-off slack in mode ``shift`` at both levels.
   * - C7
     - The top's ``[[inserted]]`` entry held ``test_mode`` at 0 with a reason
       about scan flops alone, so equivalence never covered the RTL's bypass
       of the reset synchronizers.
     - low
     - Only ``scan_en`` is held; ``test_mode`` is compared free.
     - The top's sign-off ``equiv`` and ``rtl`` checks.
   * - C8
     - Partition mutant 13 survived on ``out_slot``, which no logic at the top
       reads, so its flops served no function in any group.
     - low
     - The port and its register are removed at both levels (run record "RTL
       freeze", change after freeze).
     - The testbench and the sign-off bench, coverage and mutants checks at
       both levels.
   * - C9
     - The partition's port budgets did not add up (65 + 100 + 30 ps leaves
       the top 1,017.5 ps, not 800), and the configuration bus does not come
       from registers next to the partition; the routed top used 607 ps of the
       400 ps input budget.
     - medium
     - The budgets follow the routed top's own figures at SS (design
       specification, section "Timing budget"), and the partition is laid out
       against them.
     - Whole sign-off of the partition with the new budgets; run record
       "Closure at the fixed outlines" gives the top's figures.
   * - E1
     - The draft changed the RTL alone. The release testbench fails on ``ID``
       (it expects 1 in bits 3:0), and its ``saturation`` run clips the band
       sums without reading ``STATUS[18:16]``, so once ``ID`` is fixed a flag
       that never sets would pass.
     - high
     - The ECO patch carries the model and the testbench with the flags and
       ``ID`` = 2, and the ECO configuration has a fault entry for each of
       four faults of the flag logic.
     - Testbench runs ``band_flags`` and ``band_timing`` on the patched copy;
       the ECO configuration's bench, coverage, mutants and faults checks
       (run record "Release 1.1: band saturation flags as an ECO on the
       routed top").
   * - E2
     - The read and collision rules named the clk_core cycle in which an
       access is executed, which the ports do not show. An access is executed
       at the fourth or fifth clk_core edge after the clk_reg edge that takes
       it, depending on how the request synchronizer resolves.
     - medium
     - The interface gives the outcome at the ports, with one cycle in which
       either outcome is allowed (interface, "Where requests meet"). The
       specification keeps the cycle-level rule.
     - Testbench run ``band_timing``: reads and clears timed from the port,
       four cycles before, in and after the cycle of a saturated instant,
       and the fault in which the clear wins.
   * - E3
     - "A sum that reaches -131,072 exactly" did not say whether the sum or
       the scaled sum is meant. acc = -524,288 and -524,289 both give -131,072
       at the pins, and only the second is clipped.
     - medium
     - The condition is stated on ``acc >>> 2`` and on acc (design
       specification, "Band sums"); the model computes the flag from acc.
     - Testbench run ``band_flags``: L1 held on 131,071 and -131,072 sets
       nothing, one step over sets the flag, and the model takes the flag
       from acc.
   * - E4
     - A netlist update from the plain new netlist turned all 1,605 scan flops
       back into plain flops, removed 618 buffers of the scan_en tree and the
       scan hops, tied ``scan_out[17:16]`` low and moved 1,114 flops.
     - high
     - The ECO's target netlist carries every release flop's routed master and
       scan source and the scan outputs' chain ends. The ECO script stops if
       the update removes a release cell or changes a scan flop's master or
       its clock, scan or enable net, and it reads the constraints again
       after the update.
     - The ECO stage (0 release cells removed, 0 moved); the scan shift
       simulation on the ECO'd top; the ECO configuration's frozen check.
   * - E5
     - Splicing the new flops by location alone can join an early-tree and a
       late-tree flop, which costs hold cells on the hop at FF.
     - medium
     - Each new flop takes the clock leaf of its nearest release flop of the
       band combiner (the east output registers aside) and is spliced in front
       of a chain 16 flop on that same leaf.
     - The ECO record's splice list; sign-off hold in ``func`` and ``shift``
       on the ECO'd top.
   * - E6
     - The ECO must remove filler cells to place new cells, and a frozen
       placement check that counts a removed start cell would fail on fill.
     - medium
     - Fill is removed and placed again by the ECO. The sign-off frozen check
       does not count fill, so no exception is listed.
     - The ECO configuration's frozen check (placement kept).
   * - E7
     - A core reset that falls one cycle before a clipped instant also lets
       the flag be set at the end of that instant's cycle, without
       ``band_valid``, a case the plan did not name.
     - low
     - The plan names both cycles. No read can see such a flag, since the
       port executes no access from the cycle after the reset falls until the
       hub's reset has cleared it.
     - Testbench run ``band_timing`` (a core reset while L1 saturates, the
       flags read after it, and a new saturated instant that sets them
       again).
   * - E8
     - The text said ``band_valid`` where one bit is meant, and gave the
       set-timing rule in both documents.
     - low
     - The specification says that the three bits are always equal and keeps
       the cycle-level rule. The interface gives the port-level rule.
     - Reading of the two documents.
   * - E9
     - The netlist update's own placement put the clipped-bit flops about
       70 um west of the hub, away from the accumulator they read.
     - low
     - The ECO script places each new cell at the mean location of the cells
       it connects, keeps the band combiner's new cells in the hub region, and
       legalizes with every release cell locked.
     - The ECO record's placement of the new cells; sign-off setup on the
       ECO'd top.
   * - L1
     - The release 1.1 top holds at FF by 3.7 ps on the path from
       ``scan_in[1]`` into ``u_group0/scan_in[1]``, whose hold requirement in
       the partition's fast view is 76.5 ps, by 23.7 ps into ``in_sample``
       and by 44.7 ps from ``out_sample`` into the hub. The partition's own
       timing takes its inputs at the mean clock arrival, so it does not
       bound these arcs, and a partition placed again moves its tree, chain
       heads and port hold cells. A shift of 4 ps against the top fails it.
     - high
     - The 1.2 views are compared pin by pin with those of release 1.0 at
       every corner, the top is timed flat with the 1.2 partition in every
       slot, and the 1.2 top has a sign-off configuration of its own, on
       copies of the release 1.1 layout's files that its stage holds by their
       hashes. A miss at the top is mended by a scripted ECO on the routed
       1.1 top.
     - View comparison (``scripts/compare_views.py``) of release 1.0 against
       release 1.2; flat timing in both modes at SS, TT and FF; hold at FF in
       the 1.2 top's sign-off run.
   * - L2
     - A gate sized by arrival alone fails the 60 ps clock transition. The
       RTL's gate (ICGx1, RVT) into one 25 fF macro clock pin gives a 357 ps
       edge at SS, the ICGx4DC that matches the release buffer at FF an 85 ps
       edge, and ICGx5 72 ps. Sign-off's clock check reads the register clock
       pins alone, so a macro clock pin over the limit passes it.
     - high
     - The gate is the 8x LVT cell (45 ps into the pin at SS), placed beside
       the macro, and its earlier arrival of some 6 ps is accepted, since the
       write inputs gain hold and keep about 1 ns of setup.
     - The clock transition script on the 1.2 final layout, every tree pin
       in both modes at SS, TT and FF; sign-off hold at the macro pins.
   * - L3
     - The read clocks stay ungated, so each register file keeps its release
       buffer and its write gate is a second load on the feed. Both register
       files hang on one BUFx16f that also drives 20 leaf buffers. The 8x
       gate's clock pin takes 5.7 fF against 2.3 fF of a BUFx24, so that net
       gains 11.4 fF, where 9 fF once put six leaf inputs at 62.7 ps.
     - medium
     - The tree stage counts the gates' clock pins when it sizes each feed's
       driver and takes a stronger one where an edge comes within 10% of the
       limit. The plan says that the gate stands beside the buffer.
     - Tree stage log and summary; the clock transition script at SS; sign-off
       clock skew and port skew.
   * - L4
     - The macro views charge 1.345 pJ on every edge of each clock pin, with
       no condition on the enables. Each register file draws 2.1 mW on its
       write clock while it writes on 24.3% of the cycles, and the record
       memory 2.15 mW while it is accessed on 0.16%. So the 5.3 mW that P1
       saves is what the typical-only views charge for idle edges, and alone
       it meets the 21.5 mW goal.
     - medium
     - The plan and the run record give the macro saving as an estimate on
       the views, with view energy, fixed adders and cell power in rows of
       their own, before and after. The cell power gets a goal of its own.
     - Sign-off power of the 1.2 configuration with its goals; the breakdown
       tables of the run record "Release 1.2: partition power recovery".
   * - L5
     - Recovery after the last hold repair may swap hold cells. An HB4xp67
       (37.6 ps at FF) swapped to a BUFx2 (12.8 ps) loses 25 ps on a path
       that held by 7.2 ps at FF in release 1.0.
     - medium
     - Hold and delay cells are held unchanged during recovery, and hold is
       repaired at the fast corner after it with the same 5 ps margin.
     - Global route summary; sign-off hold at FF in ``func`` and ``shift``.
   * - L6
     - A new gate's enable stuck at 1 changes only the macro's clock pin,
       which the models ignore without their enable, so no port of the
       testbench sees it. Control mutants stand at 15 of 20, against a floor
       of 70%, and two such survivors in a draw of 22 give 68%.
     - medium
     - Each memory wrapper asserts that its gated clock rises only in cycles
       with its enable, scan aside. The design is not changed for the
       mutants.
     - Faults ``lp_write_gate_open`` and ``lp_record_gate_open`` of the 1.2
       configuration, caught by the assertions; sign-off mutants of the 1.2
       configuration.
   * - L7
     - The 83 ps of setup at placement that P3 cited was taken with the
       early pass's repeaters already in and with ideal clocks. After the
       tree the slack was 32.4 ps. Nothing showed that the repeaters go, or
       that the repairs after the tree do with fewer cells.
     - medium
     - The placement without the early repair is run and judged after the
       tree and at global route in repeaters, hold cells and setup, against
       release 1.0, before the recovery of P4 is added.
     - Stage summaries of the tree and the global route; the table of the run
       record "Release 1.2: partition power recovery".
   * - L8
     - The plan named none of the project's own checks, all of which read
       the release 1.0 partition, and the unchanged function at the ports
       rests on the testbench alone, since equivalence compares the 1.2
       netlist with the 1.2 RTL.
     - medium
     - Every own check runs on the 1.2 partition and on the top with it, and
       the memory wrappers of the two releases are compared at their ports.
     - ``make own-checks-lp1``; the lockstep comparison of the wrappers
       (``scripts/compare_wrappers.py``) and their proof
       (``scripts/prove_wrappers.py``).
   * - L9
     - The 26,000-cell target named a figure that counts the synthesized
       netlist (22,933 in release 1.0), and the table's rows added to 27,489
       with the macros in them.
     - low
     - The target is placed cells (taps, fillers and macros left out), a goal
       of the 1.2 configuration, and the macros are counted apart.
     - Sign-off goal on ``placed_cells``.
   * - T1
     - The first 900 MHz partition tree missed the 60 ps clock transition at
       14 register pins after routing, worst 62.0 ps at
       ``u_ramp.g_section[0].rate[1][1]``, where release 1.2 had none. The
       plan set the tree no slew aim.
     - high
     - The tree is built with the sink slew held under 60 ps and leaves of at
       most 20 um, so that no leaf spans the record memory (its leaf nets
       stay below M5 and were routed round it), and every clock net within
       10% of the limit after the tree gets a stronger driver.
     - Clock slew script on the final 900 MHz partition at every corner in
       both modes; sign-off slew of ``channel_group_900``.
   * - T2
     - The released top's worst internal path, ``u_band_combiner`` mask to
       adder tree, had +124.3 ps at 1.25 ns and so about -10.5 ps at
       1.111 ns on the same wires. The plan's fixes named only the
       partition. A deeper partition tree also adds clock OCV to every top
       path into and out of a partition.
     - high
     - The top is synthesized at the grade's period against the 900 MHz
       partition's slow view and placed and repaired anew, and its study
       classes are judged at placement and after the tree like the
       partition's. The adder tree keeps its stages.
     - Path classes of the 900 MHz top at placement; setup at SS of
       ``propagation_emulator_900`` and flat timing at SS.
   * - T3
     - The plan gave the macros 50 ps of hold, but the derates scale their
       typical-only check by 1.10, so they need 55 ps. The top read hold
       through the release 1.2 views 4.8 ps worse than flat timing, and a
       5 ps repair margin in the partition then leaves under 1 ps at its
       edge.
     - medium
     - The plan states 55 ps. Top hold is judged through the views at
       sign-off and flat across the hierarchy at FF.
     - Hold at FF of both 900 MHz configurations; flat timing at FF; the
       hand-off view comparison.
   * - T4
     - The locked testbench steps its reset sweep by a fixed 1.25 ns. At
       1.111 ns its points 8 to 24 land in core cycles 13 to 31 of a
       transfer but skip cycles 17 and 26, so those two cycles of the
       register-port transfer see no reset.
     - medium
     - None in the design. The testbench is locked, so the gap stays open
       and is listed with the grade's open items.
     - Open: no run covers cycles 17 and 26 at 1.111 ns.
   * - T5
     - Entries copied from the 800 MHz configurations disagree with the
       grade's constraints: the top's shift-mode west and east budgets
       (500, 680, 625 ps against 444, 604, 556), the partition's scan ports
       (625 against 556 ps), and the crossing records' cycle counts (a 40 ns
       reset spans 36 core cycles, not 32).
     - medium
     - The 900 MHz configurations carry their own port entries, equal to
       their constraints, and the crossing records count 36 and 35 cycles.
       The top's configuration is written by a script from the release 1.1
       configuration.
     - ``signoff validate`` and the port and crossing checks of both 900 MHz
       configurations.
   * - T6
     - The specification gives the west and east edges absolute budgets
       (500, 680 and 625 ps). The grade's limits hold the same shares of
       the shorter period (444, 604 and 556 ps), which leaves the
       neighbouring blocks 56 to 69 ps less.
     - medium
     - None in the limits, which are locked and hold the shares. The top is
       also timed once against the absolute budgets, and the result is
       recorded.
     - Timing of the final 900 MHz top at SS with the absolute budgets, in
       the run record "Release 1.3: 900 MHz speed grade".
   * - T7
     - The timing patch rests on the register port holding the bus's write
       flag and address from the cycle before ``cfg_req`` rises. A trace of
       start, capture, abort and both resets found no sequence that breaks
       it, but the partition's interface description did not state the
       rule and nothing showed that the slave's assertion fires.
     - low
     - The interface description states the rule, a formal proof on the
       grade's register port shows it for every input sequence from reset,
       and a fault raises the request with the capture of its access. An
       assertion in the slave was tried first and dropped: gate-level runs
       start from random register states, and it fired at the first clock
       edge, before the reset had reached the partition.
     - ``make prove-bus-protocol`` (its test finds the fault's
       counterexample); fault ``sg_request_with_capture`` of
       ``propagation_emulator_900``, caught by the testbench.
   * - T8
     - The power goals do not add up: eight partitions at 23.9 mW and the
       top's own 6.9 mW give 198.1 mW, over the top's 197.4 mW. A fixed
       window in ns would also take idle time at the faster clock.
     - low
     - Each goal is judged on its own run. Power is taken over the whole
       workload run, as in release 1.0, so the window follows the cycles.
     - Sign-off power of both 900 MHz configurations.
   * - P1
     - The first spare top missed the 20 um reach. Nine logic cells lay
       farther than 20 um from every module, the worst a repeater at
       (387.94, 4.18) um, 32.85 um from module 012, the others repeaters and
       leaf buffers in the east strip and the hub. The sites covered the
       release 1.3 top's cells, and in the top's sparse strips a new
       layout's repeaters land where release 1.3 had none.
     - high
     - At the top the sites cover every row as well as the release 1.3
       cells, at points 2 um apart, within 17 um (111 modules in place of
       86). The partition, whose logic fills every row, keeps the cover of
       its cells at 16 um (worst cell 17.72 um from a module).
     - Spare-field report on the final DEFs of the spare top and of the
       metal change (worst 15.90 um).
   * - P2
     - The first spare top broke the 60 ps clock transition at eight leaf
       buffer inputs, up to 63.27 ps, against none in release 1.3. The
       spare flops, hung on the clock roots before the tree, add sinks and
       leaves, and the net above the hub's 19 leaf buffers was the first to
       go over.
     - high
     - The spare top's tree script gives every clock net whose edges come
       within 10% of the limit a stronger driver, or splits it once its
       driver is the strongest, as the 900 MHz partition does. Hanging the
       spare flops on existing leaves after the tree was not taken, since
       most logic flops there sit behind clock gates (row P3).
     - The project's clock transition check at every corner and mode on
       both spare levels and the metal change, and sign-off ``clocks`` and
       ``electrical``.
   * - P3
     - The plan said that the tree builder hangs the spare flops on their
       nearest leaf. In the spare partition the 50 flops sit on 20 leaf
       nets, 18 of which drive only spare flops, and clock at 103 to 128 ps
       at FF, where the logic flops behind the datapath's clock gates clock
       at up to 260.7 ps.
     - medium
     - Kept by design and stated in the integration notes. A spare flop
       must run on the free-running clock, so that a change can use it
       under any enable. Its nearest leaf of that clock is often one of its
       own, and a change that takes it in next to gated flops closes the
       skew with the spare buffers and the router. Taking the clock of the
       nearest logic flop would put most spare flops behind unrelated
       clock gates.
     - Sign-off ``clocks`` and ``slack`` of the spare levels; the clock
       power of both spare levels against release 1.3 in the run record.
   * - P4
     - The layout database refuses to reconnect pins of ``dont_touch``
       cells and nets, so the change's first step stopped at once.
     - high
     - The change's script clears ``dont_touch`` on the gates it uses and
       on their module's tie net, reconnects them, and sets it again.
     - The metal change's stage log, and the spare-field report on the
       changed DEF (five gates used, the rest tied).
   * - P5
     - A gate input taken off its tie net keeps the tie net's old wire on
       its pin, and the old D net of ``core_rdata[0]`` keeps its wire to the
       register's D pin. Held as fixed wiring, either shorts the pin that
       now belongs to a logic net.
     - high
     - Every net that gains or loses a pin is a changed net, the module's
       tie net and the old D net included. Their wires are removed and
       routed again, and no input of a used gate is left open.
     - Sign-off ``routing``, ``lvs`` and ``structure`` of the metal change;
       the spare-field report.
   * - P6
     - The ID term taps ``finish``, which carries the partitions'
       acknowledge on the longest path class, and a term built from the
       clk_reg copy of the address would add an unsynchronized path. A
       review proposed ``captured & core_logic_n`` in place of ``finish``.
     - high
     - The equivalence check compares next states register by register,
       so the term must be exactly the RTL's: ``finish & ~access_write &
       top_select & (access_offset[1:0] == 0)``, with ``top_select``
       implying no group access. ``captured & core_logic_n`` differs from
       ``finish`` wherever ``group_finish`` is high, and would fail it. The
       change takes every literal on clk_core and puts ``finish`` last, two
       gates from the register (AOI22 and inverter), and the record gives
       the path's slack.
     - Sign-off ``equiv``, ``rtl``, ``crossings`` and ``slack`` of the
       metal change.
   * - P7
     - No ``[[allow]]`` or ``[[inserted]]`` entry names the spare cells, and
       the plan showed no run of ``equiv``, ``rtl`` or ``structure`` with
       them.
     - low
     - None needed: the spare partition passed ``equiv`` (6 of 6),
       ``rtl`` (7 of 7) and ``structure`` (7 of 7) with its 50 spare flops
       and tied gates, and the spare top likewise.
     - Sign-off of ``channel_group_900_spare`` and of the spare top.
   * - P8
     - The plan said that the chains stay within one flop of each other.
       That holds in a partition, where the two chains hold 2,211 and 2,210
       flops; at the top the chains follow the clocks, one for
       ``clk_core`` and one for ``clk_reg``. The module's two flops often
       stand on different leaves, and their shift hop needs hold repair.
     - medium
     - The plan states the rule by level, and a spare flop joins the chain
       of its clock. Hold in shift is repaired with the rest.
     - The project's scan shift simulation through every chain of the
       spare levels and of the metal change; sign-off ``slack`` in
       ``shift``.
   * - P9
     - The site script took only partitions and macros as obstacles. Two
       top sites fell into the hard blockage of a vertical channel, and
       their modules moved 7.7 um from their points.
     - medium
     - The script reads the layout's placement blockages and keeps every
       candidate 3 um clear of them, of the partitions and of the macros.
     - The spare-field report on the spare top (its worst distance).
   * - P10
     - The spare partition holds 28,248 cells against release 1.3's 25,930,
       not the planned 325 more, and 3.4% more cell area.
     - medium
     - The cause was found in the stage reports: after the tree the
       spare partition started timing repair at 13.0 ps of setup slack on
       the ``cfg_rdata`` outputs where release 1.3 had 35.5 ps, and repair
       inserted 2,498 buffers and resized 10,521 cells to reach 27 ps, with
       the 10 ps margin of release 1.3. The slack fell because the
       budgets of those outputs count from the register nearest the mean
       clock arrival, which the tree moved onto the gated branch, and lost
       16 ps of common clock path credit; once started, repair sized the
       whole partition (run record of release 1.4, "Cause of the spare
       partition's added buffers"). Power and cells by class are
       recorded against release 1.3, and both spare configurations keep
       the power goals of 23.9 mW and 197.4 mW.
     - Sign-off ``power`` and goals of both spare levels; the run record's
       comparison with release 1.3.
   * - P11
     - DRC is sampled, so the windows that hold the change's wires may not
       be drawn, and the change would pass unchecked by the deck.
     - medium
     - The record names the windows of the change and the draw that
       checked them: windows 10 and 11 of the metal change's run cover the
       change's wires (x 174.6 to 181.7 um, y 91.3 to 95.3 um) and passed.
     - Sign-off ``drc`` of the metal change, with further draws by
       ``--seed``, in the run record.
   * - P12
     - Repair, legalization and fill commands insert, move or resize cells
       and would break ``base_layers``, which covers fill too.
     - medium
     - The change's scripts run none of them. The configuration sets goals
       of 0 for cells added, removed, moved and resized.
     - Sign-off ``frozen`` and ``goals`` of the metal change.
   * - P13
     - The scratch routing rewrites every unchanged net as special wiring.
       A change that this makes to an unchanged net's M1 to M4 wires lies
       outside ``layers``, which keeps V4 upwards.
     - medium
     - Only the changed nets' entries are taken from the scratch session;
       every other net keeps its entry of the change's own DEF, written
       from the spare top's database. A goal holds the rerouted nets to the
       12 that the stage lists.
     - Sign-off ``frozen`` figure ``nets_rerouted`` and its goal.
   * - P14
     - ASAP7 has no antenna rules, so the change's new wires on M1 to M4
       are not judged for antennas.
     - low
     - Stated in the record. The module lies 5.1 um from the register, and
       the longest rerouted net has 17.3 um of wire on M2 to M4.
     - Sign-off ``antenna`` note, quoted in the run record.
   * - P15
     - A mask list written in advance can name a mask that did not change,
       or miss one that did.
     - low
     - The record takes the changed masks from the per-layer items of
       ``frozen`` and from the changed nets' wiring.
     - Sign-off ``frozen`` items of the metal change, quoted in the run
       record.
   * - P16
     - A chip team receives views of release 1.3 only, with no map of the
       spare modules and no statement of the ID that each revision reads.
     - low
     - ``make handoff-spare`` builds and reads back the views of the spare
       partition and the changed top, and the integration notes give the
       modules, their members and places, and the ID of each revision.
     - ``make handoff-spare``; section "Spare cells and metal changes" of
       the integration notes.
   * - D1
     - Sixteen 16-bit channels on one band sum to at most 524,272 and at
       least -524,288, so ``acc >>> 2`` never leaves -131,072 to 131,071.
       A clamp and sticky saturation flags could never act, their branches
       could not be covered and mutants in them could not be caught.
     - high
     - The band sum keeps the 32-channel part's scaling without clamp or
       flags, and ``STATUS[18:16]`` reads zero. The bound is stated in the
       specification and the interface.
     - The bench's ``band_extremes`` run, with all 16 channels on one band
       at -32,768 and at +32,767 (sums -131,072 and 131,068, flags zero);
       coverage and mutants of ``propagation_emulator_16``.
   * - D2
     - Keeping the scan ports' widths kept 18 chains where two a group and
       two at the top make ten, so eight chains would be empty or carved
       out of the top's flops.
     - medium
     - ``scan_in[9:0]`` and ``scan_out[9:0]``, chains 2k and 2k+1 through
       group k, chain 8 for the top's ``clk_core`` flops and chain 9 for
       its ``clk_reg`` flops.
     - The project's scan shift simulation through every chain of the
       derivative.
   * - D3
     - The top's own cells were planned at 7,000, but the 32-channel top's
       16,171 halved class by class give about 8,100 before the register
       port, the epoch timer and the resets, which do not halve, and the
       spare modules add more.
     - medium
     - Planned 9,000 in the plan and in the locked limits.
     - Cells by class in the derivative's run record against the plan.
   * - D4
     - A die of 380 to 400 by 170 um with a goal of 70,000 um2 would leave
       a hub column of 45 to 85 um about 5% used, and the goal would
       accept a die a fifth larger than needed.
     - medium
     - The hub column is sized from the hub's synthesized cells, at least
       16 um: about 335 to 360 by 170 um, aspect about 2, goal at most
       62,000 um2.
     - Sign-off goal ``die_area_um2``; the floorplan arithmetic in the run
       record; the project's floorplan check of the derivative.
   * - D5
     - The locked limits set ``cells = 18000`` where the plan counts
       9,000, so the size bar (1.5 times the setting) lets the synthesized
       top reach 27,000 cells, where 1.5 times the plan is 13,500.
     - medium
     - No change to the locked limits, which every level writes the same
       way (52,000 for the partition's planned 26,000, 24,000 for the
       32-channel top's 12,000). The synthesized top holds 4,471 cells,
       a third of the stricter bar, and the run record counts the routed
       top's cells class by class against the plan of 9,000.
     - Sign-off ``size`` of ``propagation_emulator_16`` (figure
       ``synth_cells``); the run record's cell table.
   * - D6
     - The plan's power goal of 80.0 mW is not among the locked limits, and
       a top that drew 7.0 mW of its own would pass every check at
       80.6 mW.
     - low
     - The derivative's configuration carries the goal ``power_mw`` at most
       80.0 mW at TT on the workload, and the plan says so.
     - Sign-off ``power`` and ``goals`` of ``propagation_emulator_16``.
   * - D7
     - The specification counted 12 VDD and 13 VSS supply straps of 24
       pieces in the partition, where the abstracts of releases 1.0 and
       1.2 have 13 of each of 25 pieces (325 a rail), and placed the
       partition's clock pin at the middle of its south edge, where it
       stands 47.532 um from the west edge. A row buffer over the channel
       between the columns would drive 94.9 um west and 52.6 um east.
     - low
     - The specification gives the abstract's supply pins. The
       derivative's tree stands about the midpoint of a row's two clock
       pins (x = 141.42 um), 73.7 um from each, and the M7 straps and
       partition connections are those of the 32-channel top, whose
       columns have the same offset.
     - Sign-off ``grid`` and ``ir`` of ``propagation_emulator_16``; the
       partition pins' clock arrivals in the tree stage report.
   * - D8
     - The plan hung the register port's pin registers on ``clk_core``'s
       early tree, but the register port is timed on ``clk_reg``.
     - low
     - Only the lane, strobe and band pin registers take ``clk_core``'s
       early tree. The register port's pin registers are on ``clk_reg``'s
       own tree, and their port skew is counted on that clock.
     - Sign-off ``clocks`` (port skew on both clocks).
   * - D9
     - The plan named spare modules of release 1.4 without saying where
       they come from. A build from the stated sources has none, and
       cells added after synthesis could meet the structure and
       equivalence checks unlisted.
     - low
     - The modules enter in layout after the first global placement, at
       sites that cover every row of the top's floorplan within 17 um, as
       in release 1.4, and need no entry in the configuration there.
     - The project's spare-field report on the derivative; sign-off
       ``structure``, ``equiv`` and ``rtl`` of ``propagation_emulator_16``.
   * - D10
     - No test was planned for ``CHANNELS`` reading 0x00000410, targets 4 to
       7 answering as unused, or ``GROUP_RUN[7:4]``, ``STATUS[15:12]`` and
       ``STATUS[18:16]`` reading zero. A port that never answered target 5
       would pass a bench that uses only targets 0 to 3 and 8.
     - low
     - The derivative's bench checks each of them in its registers run,
       and a planted fault makes targets 4 to 7 alias groups 0 to 3.
     - The bench's ``registers`` run; sign-off ``faults``
       (``dv_targets_alias``, ``dv_channels_value``).

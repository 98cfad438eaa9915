Propagation emulator: design specification
==========================================

The propagation emulator applies the atmospheric effects of the ionosphere and
troposphere to 32 complex baseband satellite channels and sums them into three
band streams (L1, L2, L5). Each channel is delayed by a programmed amount through
an SRAM delay buffer and a cubic Farrow interpolator, passed through a cascade of
first-order allpass sections for dispersive group delay, and rotated in carrier
phase by an NCO. Every parameter ramps once per channel sample from start and rate
values held in per-epoch records.

The design is built as eight identical hardened partitions, ``channel_group``
(instances ``u_group0`` to ``u_group7``), under the top level
``propagation_emulator``. The kit is ASAP7, and the core clock runs at 800 MHz at
the SS corner (0.63 V, 100 C) with end-of-life derates applied on top of 5% OCV.

Clocks, modes and levels
------------------------

========== ========= ================================================
clock      period    use
========== ========= ================================================
clk_core   1.25 ns   datapath, records, band sums (10 ns in ``shift``)
clk_reg    10 ns     register port handshake, asynchronous to clk_core
========== ========= ================================================

There are two modes. ``func`` is normal operation. ``shift`` loads and unloads
the scan chains with both clocks at 10 ns, ``scan_en`` high and ``test_mode``
high. Every flop is a scan flop except the flops of the reset synchronizers.

``ALLPASS_SECTIONS`` (1 to 3, planned 2) sets the number of allpass sections per
channel, written N below. It changes latency by four cycles a section and leaves
throughput alone.

Sample format and interleave
----------------------------

Lane k (0 to 7) feeds group k. A lane carries one complex sample per clk_core
cycle: ``lane_sample[24k+23:24k+12]`` is I and ``lane_sample[24k+11:24k]`` is Q,
both 12-bit two's complement. The lane's slot tag ``lane_slot[2k+1:2k]`` names
the channel within the group, and the lanes rotate over slots 0, 1, 2, 3 so that
each channel gets one sample every four cycles (200 MS/s). Channel 4k+s is slot s
of group k. All lanes carry the same slot in the same cycle.

``epoch_strobe`` is a one-cycle pulse that arrives in the same cycle as a slot-0
sample. The four samples that start at that slot-0 cycle form the first instant
of the new epoch. An *instant* is the set of four consecutive samples, slots 0
to 3, of one lane; instant m of every channel is output together.

Each group keeps its own slot counter. The counter is reset to 0 by core reset,
advances every cycle, and is forced so that the sample that arrives with the
strobe is slot 0. After a strobe that comes a number of cycles after the
previous one that is not a multiple of four, the band outputs are undefined
until the next core reset. A sample that a running group takes is replaced by
zero, and sets the sticky bit ``input_error`` in the group's ``STATUS``
register, when its ``lane_valid`` bit is low or its tag differs from the
group's counter. The datapath never stalls, so
its latency is fixed.

Channel sample arithmetic
-------------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift (floor
division by a power of two). ``sat16`` limits a value to -32768 to 32767 and
``sat18`` to -131072 to 131071. Each channel's samples are numbered n from the
start of its group (n = 0 is the sample that arrives with the strobe at which the
group starts). I and Q are processed alike; the equations are written for one
component.

Parameters
~~~~~~~~~~

At the switch to a record (k = 0 is the channel's sample in the instant that
the strobe starts) and at every later sample of the channel until the next switch:

============ ================================================== ==============
parameter    value at sample k                                  format
============ ================================================== ==============
delay D      (delay_start + k * sext48(delay_rate)) mod 2^48    Q7.41 unsigned
phase        (phase_start + k * phase_rate) mod 2^32            cycles / 2^32
coefficient  acc = (coef_start << 16) + k * sext32(coef_rate)   a = acc[31:20]
             mod 2^32, for each section s                       Q1.11 signed
============ ================================================== ==============

``delay_rate`` is 32-bit signed with 41 fraction bits (at most 2^-10 sample per
sample), ``coef_rate`` is 16-bit signed. Where no record is staged at a strobe,
every value keeps ramping (k continues).

Delay buffer and tap window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sample of a running group is written to its channel's circular buffer of
128 samples, zero where the input was invalid. The effective delay is the
programmed one limited to the buffer's reach::

    d_int = D[47:41]
    Deff  = 4.0    if d_int < 4
            125.0  if d_int >= 125
            D      otherwise

The read position of sample n is P = n - Deff in Q8.41, taken modulo 2^49. Its
integer part i = P[48:41] is an 8-bit sample index (modulo 256) and
f = P[40:26] is the 15-bit fraction. The sample at position i + f is interpolated
from a window of four stored samples.

The channel keeps its four newest taps in registers as a window with base b
(samples b to b+3) and a flag ``window_valid``. With the target base
t = i - 1 and delta = (t - b) mod 256:

* If ``window_valid`` and delta <= 3, the window advances: b' = b + min(delta, 2),
  and the samples b+4 to b'+3 (at most two) are read from the buffer.
* Otherwise the window is reloaded: b' = t with bit 0 cleared, and all four
  samples b' to b'+3 are read.

The offset o = t - b' is 0 or 1. With o = 1 the window is one sample older than
centred and the cubic is evaluated one interval off centre; the next visit that
can advance re-centres it. ``window_valid`` is cleared by the group's datapath
reset and while the channel is not live.

A tap is replaced by zero when its sample was written before the group started:
sample j is used only if (n - j) mod 256 is below the number of the channel's
samples written since the start (counting sample n, saturating at 255). A channel
that is not live (below) gets four zero taps.

Minimum and maximum delay. The newest tap, i + 2, must already be in the buffer
when it is read, and the oldest, b' >= i - 2, must not have been overwritten.
Samples are written in pairs (one 64-bit word holds samples 2w and 2w+1), and
the word that completes a pair is written at the same clock edge at which the
read of that sample's window is taken, so it cannot be read then. At the read
of sample n the newest readable sample is n - 2 (n odd) or n - 1 (n even), and
the oldest is n - 127 (n odd) or n - 128 (n even). This gives
4.0 <= Deff <= 125.0, the limits applied above.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

With taps x0..x3 = samples b'..b'+3 and the position u = o * 2^15 + f (unsigned
Q1.15, 0 <= u < 2), the cubic Lagrange polynomial is evaluated in Horner form
with coefficients scaled by six::

    c3 = (x3 - x0) + 3 * (x1 - x2)
    c2 = 3 * (x0 + x2) - 6 * x1
    c1 = 6 * x2 - 2 * x0 - 3 * x1 - x3
    c0 = 6 * x1
    h2 = c2 + ((c3 * u) >>> 15)
    h1 = c1 + ((h2 * u) >>> 15)
    h0 = c0 + ((h1 * u) >>> 15)
    y  = sat16((h0 * 21845) >>> 15)

The result is four times the interpolated 12-bit sample (21845 / 2^15 is 2/3 of
the six-fold sum), which leaves a guard bit above the largest interpolated value.
The cubic's overshoot is at most 1.25 for u < 1 and 1.63 off centre (u up to 2),
so \|y\| stays below 13,400 and the final saturation never acts. Over every
window and position, c3 stays within 16,380 in magnitude and c2, c1, h2, h1 and
h0 within 27,700, so 16-bit words hold every intermediate value.

Allpass sections
~~~~~~~~~~~~~~~~

Section s (0 first) takes x from the interpolator or the previous section and
keeps per channel its last input x' and last output y'::

    d = sat16(x - y')
    y = sat16(((a * d + 1024) >>> 11) + x')

a is the section's 12-bit coefficient for the sample. Both saturations are
needed because the peak gain of one section is 1 + 2|a|, up to three, and the
sections add up. x' and y' read as zero at the first sample after the channel
goes live and while it is not live, so the recursion always restarts from a
known state.

Carrier rotator
~~~~~~~~~~~~~~~

The 10-bit angle index is q = phase[31:22]. The sine table holds
T[j] = round(32767 * sin(2 pi j / 1024)) for j = 0 to 256. With q1 = q[9:8]
and r = q[7:0]::

    sin(q) = T[r]  (q1 = 0),  T[256 - r]  (q1 = 1),
             -T[r] (q1 = 2),  -T[256 - r] (q1 = 3)
    cos(q) = sin((q + 256) mod 1024)
    I' = sat16((I * cos - Q * sin + 16384) >>> 15)
    Q' = sat16((I * sin + Q * cos + 16384) >>> 15)

Live channels and group output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel becomes live when a record is applied to it at a strobe and stays live
until its group stops. A channel that is not live outputs zero (its taps are
zero, so its allpass state stays zero). The group's output for sample n of
channel s carries the channel's band and ``out_sample`` = {I', Q'}; the hub
keeps its own slot counter, so the slot is not sent. The band is read from ``CHANNEL_BAND`` at the group's output
register, so a write changes the band of every sample that leaves the group
after the write has been acknowledged.

Band sums
~~~~~~~~~

For band b (0 L1, 1 L2, 2 L5) and each component, the hub sums the outputs of
all running groups whose channel's band is b over the four slots of an instant::

    acc = sum over groups g and slots s of (band(g, s) == b) ? sample(g, s) : 0
    band_sample = sat18(acc >>> 2)

``band_sample[36b+35:36b+18]`` is I and ``band_sample[36b+17:36b]`` is Q.
``band_valid[b]`` is high for one cycle in four, in the cycle that carries an
instant, from the instant that starts with the first strobe after core reset.

From release 1.1 the hub also flags clipping. ``band_saturated[b]`` is set by an
instant of band b whose ``acc >>> 2`` lies outside -131,072 to 131,071 in I or
in Q (acc below -524,288 or above 524,287) and which leaves the east pins with
``band_valid`` high. The three bits of ``band_valid`` are always equal. The
flag is set at the end of the cycle in which that instant is at the pins, and
stays set until a write of one to its bit in ``STATUS`` or a core reset clears
it. A clearing write executed in that same cycle leaves it set. The pins show
the same value for acc = 524,287 and 524,288, but only the second sets the
flag.

Latency
~~~~~~~

If the slot-0 sample of instant m is presented at the west pins in cycle c, the
band output of instant m is presented at the east pins in cycle c + 25 + 4N
(33 with two sections), plus four cycles for each sample of programmed delay: an
impulse on channel sample m with an integer delay D appears in the band output of
instant m + D. Counted per unit:

===================================================================== ======
segment                                                               cycles
===================================================================== ======
top pin register, spine mid stage, group input register               3
delay buffer (address, macro read, read-data register)                3
Farrow interpolator                                                   6
allpass sections                                                      4N
carrier rotator                                                       4
group output register                                                 1
hub masking and adder tree, accumulation, east stage, output register 5
wait for slots 1 to 3 of the instant                                  3
total with N = 2                                                      33
===================================================================== ======

The limit is 36 cycles with two sections, four more for each added section.

Records and epochs
------------------

Each channel has sixteen record slots of four 64-bit words in its group's record
memory (a 256x64 single-port macro, address {channel[1:0], slot[3:0],
word[1:0]}). The record for epoch e goes into slot e mod 16 and carries e's low
eight bits as its tag.

===== ======= ===================================================
word  bits    field
===== ======= ===================================================
0     47:0    delay_start (Q7.41 unsigned)
0     55:48   epoch tag
0     63:56   reserved, written as zero
1     31:0    delay_rate (signed, 41 fraction bits)
1     63:32   phase_start
2     31:0    phase_rate
2     47:32   coef_start of section 0
2     63:48   coef_rate of section 0
3     15:0    coef_start of section 1
3     31:16   coef_rate of section 1
3     47:32   coef_start of section 2
3     63:48   coef_rate of section 2
===== ======= ===================================================

Fields of sections beyond ``ALLPASS_SECTIONS`` are ignored.

Each record slot has a complete flag in a flop, cleared by core reset. Committing
word 3 sets it and committing any other word of the slot clears it, so a record
is complete only after its last word, and memory contents from before a reset or
from power-up are never taken for a record.

Every group counts strobes in an 8-bit epoch counter, cleared by core reset only
(the strobe starting epoch e leaves the counter at e). For each channel the
prefetch reads the slot of epoch E + 1, where E is the current count, as soon as
that slot is complete, nothing is staged for the channel and the memory is free.
It reads the four words into the channel's staging registers and clears the
complete flag. If the tag differs from (E + 1) mod 256 the record is dropped
(its epoch has passed) and nothing is staged.

At the strobe that starts epoch E + 1, a channel with a staged record switches to
it at the channel's sample in the instant that the strobe starts and becomes
live. A channel
without one keeps ramping and, if its group runs after the strobe, sets its
``underflow`` bit. Its next record is then that of the following epoch, so a
late record costs exactly one epoch, and a lost or extra strobe is recovered at
the first strobe whose number matches a staged record. A staged record is used
up at every strobe, so a stopped group drops the records staged for it.

Strobes may come 64 clk_core cycles apart while the queues hold records: the
prefetch needs 16 memory cycles for a group. Closer strobes are counted as
usual, and a channel whose prefetch has not finished by the next strobe
underflows at it. The sustained epoch period is set by
the register port. One record is twelve register writes (low half, high half and
commit for each of four words), and a four-phase access takes about eight clk_reg
cycles (three-stage synchronizers each way, twice), so refilling all 32 channels
takes about 32 x 12 x 80 ns = 31 us. Epochs must on average be at least that far
apart; the queues absorb bursts of up to fifteen strobes at 64 cycles.

Groups start and stop
---------------------

``GROUP_RUN`` at the top holds one requested run bit per group. Each group reads
its bit as ``cfg_run`` and the hub keeps its own copy; both apply it at the next
strobe, so a group starts or stops exactly at a strobe.

A stopped group's datapath (input register to output register) is held in a
synchronous reset and its clock is gated off. When ``cfg_run`` rises the gate
opens while the datapath stays in reset; at the strobe the reset is released and
the sample that arrived with the strobe is the group's sample n = 0. When
``cfg_run`` is low at a strobe, the group takes no sample from that strobe on
but finishes the samples it has taken: the datapath enters reset when the last
of them has left the output register, 15 + 4N cycles after the strobe, and the
gate closes eight cycles later. The hub applies its copy of the run bit at the
same strobe, delayed by the group's pipeline, so the band sums carry a group's
outputs exactly up to the instant before the strobe that stops it and from the
instant of the strobe that starts it. The configuration registers, the record queue, the staging
registers and the epoch and slot counters run on the ungated clock and are reset
by core reset only, so a stopped group can be loaded and starts at the right
epoch with its record.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous to the clocks.
Each reset has a synchronizer in each clock domain. ``rst_core_n``'s in the
clk_core domain resets the core, and its one in the clk_reg domain masks the
acknowledge; ``rst_reg_n``'s reset the two halves of the register handshake.
Every synchronizer asserts at once and releases after three clock edges. The
outputs that a reset gates fall with its pin: ``band_valid`` and
``band_sample`` with ``rst_core_n``, ``reg_ack`` and ``reg_rdata`` with
``rst_reg_n``. A second register after a synchronizer makes the assertion
synchronous too, so no flop captures a half-asserted reset. Logic is reset from
such a register: the top's logic and request forwarding stop one cycle after
the synchronizer asserts, and the groups are reset one cycle after that. The
core reset's register on clk_reg masks ``reg_ack`` and ``reg_rdata`` from the
first clk_reg edge after ``rst_core_n`` falls. In ``test_mode`` the
synchronizers are bypassed and the reset pins act directly.

============ ============== ===========================================
reset        minimum length what it clears
============ ============== ===========================================
rst_core_n   40 ns          datapath, counters, complete flags, band sums,
                            top registers; pipelined to the groups
rst_reg_n    40 ns          register handshake state in both domains
============ ============== ===========================================

40 ns is four clk_reg cycles. A core reset must last long enough for the
register side to see it through a three-stage synchronizer, and a register reset
long enough to pass the core-side synchronizer and clear the handshake.

A core reset alone stops the band outputs in the cycle in which ``rst_core_n``
falls (``band_valid`` low), drops ``reg_ack`` at the next clk_reg edge, clears
the datapath and records, and leaves the register handshake alone. An access
that was not yet executed waits until the core is out of reset and is then
executed once; ``reg_ack`` is low while the core is in reset and rises only once
the register side has seen the core out of reset. A strobe is counted from the
cycle at the pins that starts at the third clk_core edge after ``rst_core_n``
rises, in the top and in every group alike. An earlier strobe is ignored. A
register reset alone drops ``reg_ack`` in the cycle in which
``rst_reg_n`` falls, clears the handshake and leaves the core running. No port
acknowledges a transfer while the logic behind it is in reset.

Size
----

Cells are counted here, and in every run record, as the standard cells of a
final layout that carry logic: gates, flops, clock and repair buffers and tie
cells. Taps, fillers and the macros are left out.

Synthesis of one partition at 1.25 ns gives about 22,900 cells (4,359
registers, 3,389 um2 of standard cells) and the three macros (1,264 um2). The
routed partition holds 27,486 cells and the routed top 16,074, so the eight
partitions and the top hold 8 x 27,486 + 16,074 = 235,962 cells, 7% over the
planned 220,000 (run "Closure at the fixed outlines"):

============== ======== ======== ================================================
level          planned  measured what layout adds to synthesis
============== ======== ======== ================================================
channel_group  26,000   27,486   3,272 setup repair buffers, 971 hold cells, 193
                                 clock buffers
top            12,000   16,074   6,850 repeaters on wires of up to 450 um, 1,369
                                 hold cells, 247 clock buffers
============== ======== ======== ================================================

Until the closure review, hold repair put about 2,700 buffers into each
partition and 4,000 into the top, most of them on scan hops between two leaf
buffers and on paths padded by a 20 ps margin at the top's global route.
Stitching the chains along the clock tree, the kit's delay cells and a
margin chosen from the gap to sign-off took that to 971 and 1,369. What is
left over the plan comes mostly from the top's repeaters, since the top's
wires cross a die of 472 um at 800 MHz.

``ALLPASS_SECTIONS`` stays at 2, the planned value, and the layouts and
sign-off runs are all of two sections. Each section adds about 1,900 cells
to a partition after synthesis and four cycles of latency. A third would take
the design further from 220,000; one section would bring the total near it,
but the count is the specification's planned figure and the overrun has the
causes above, so the number of sections is not changed to fit it.

Timing budget
-------------

A clk_core stage has 1250 ps, less 37.5 ps of setup uncertainty. At SS every
cell delay is multiplied by 1.1235 (a 7% end-of-life slowdown on top of 5%
late OCV, 1.07 x 1.05) and nets by 1.05, so a path may hold about
1212.5 / 1.1235 = 1079 ps of nominal delay, or about 900 ps of logic once the
flop's clock to output and setup are taken out. For hold at FF the capture
clock cells are derated late by 1.092 (1.04 x 1.05) and every early delay by
0.95. The macros have typical views only and take another 10% each way. The
derates are applied by one script, by corner, for every SDC.

Multiplies take two stages, and macro read data is registered at once. The
Farrow interpolator is the exception: its three Horner steps each fit one
stage (a 16 x 17 multiply and an add) with 150 ps left before derates.

The partition's port budgets follow what the routed top needs at SS, counted
from the mean clock arrival at the registers:

=========================== ============== ================================
ports                       budget         the top's own figure
=========================== ============== ================================
``in_valid/slot/sample``    650 ps in      607 ps, spine mid stage to group 7
``cfg_*`` into the group    650 ps in      611 ps, register port to group 5
``rst_n``                   450 ps in      416 ps
``in_epoch``                250 ps in      the group's own strobe copy beside it
``out_*``                   600 ps out     533 ps, group 2 to the hub
``cfg_ack``, ``cfg_rdata``  850 ps out     804 ps, group 7 to the register port
=========================== ============== ================================

An input budget is the time the top takes after the mean arrival to bring the
signal to the pin, and an output budget the time that the top needs behind the
pin, its capture register's setup and the uncertainty included. The inputs
feed registers at once, so the partition needs about 100 ps of what is left.
``in_epoch`` selects the ramp and slot state in its own cycle, so the
partition keeps most of the cycle for it. The figures are those of the top of
run "Closure at the fixed outlines".

Floorplan
---------

The outline of each level is fixed, so that a change in synthesis moves
neither the partition's pins, nor the top's slot grid and bump map. The
partition's core is sized at 54% utilization with an aspect of 2:1, counting
the cells that enter global placement and the macros. Those are the
synthesized cells with every flop already swapped for its scan flop, which is
one site (0.27 um) wider, 318 um2 for the 4,359 flops: 3,705 um2 of cells in
all, with 1,264 um2 of macros. Taps are left out (1,515 of them, 44 um2).
The core is then about 9,160 um2, or 2,503 sites by 251 rows:

============== ===================== ================= ==========
level          core (um)             die (um)          die (um2)
============== ===================== ================= ==========
channel_group  135.162 x 67.770      137.322 x 69.930  9,603
top                                  472.446 x 250.290 118,249
============== ===================== ================= ==========

The partition's die adds four rows (1.08 um) all round. The floorplan starts
the partition at 54.3% of its core (check_floorplan on the placed partition
reads the DEF of the stage that enters global placement), and the floorplan
check fails if the die, the core or that utilization move.

The two 1R1W macros stacked at the west edge would need 67.2 um of height,
so they stand side by side in the south-west (mirrored so that their pin
edges face each other across a 16.2 um column of delay-buffer logic). The
record macro sits on the south edge next to the configuration pins. Samples
enter on the west edge and leave on the east edge; clock, reset,
configuration and scan pins are on the south edge. The partition routes on M1
to M6, with M1 and M2 rails, M5 and M6 straps (M5 straps over the macros' M4
pins) and its supply pins on M6.

The top is a 3 by 3 grid of partition-sized slots with the hub in the east slot
of the middle row, so data flows from west to east only:

====== ======== ======== ========
row    west     middle   east
====== ======== ======== ========
north  group 5  group 6  group 7
middle group 3  group 4  hub
south  group 0  group 1  group 2
====== ======== ======== ========

Channels between facing partitions are 10 um wide (limit 12). West, east and
south strips of 20 um hold the lane and epoch registers, the turn of groups 2
and 7 towards the hub, and the register port and reset synchronizers. The top's
cells stand only in the strips, the hub and the two horizontal channels, which
have rows, rails, straps and taps. The vertical channels are routing only,
under hard placement blockages, because their 10 um rows would get no taps.
The top's die follows from the partition's: slot pitches of the partition
plus a 10 um channel, rounded up to 0.192 um so that the partitions' pins stay
on the top's tracks (147.456 um across and 80.064 um up), 20.16 um strips
west and south, a 20 um strip east, and whole sites and rows. That gives
472.446 x 250.290 um (aspect 1.89), with channels of 10.134 um both ways. The
floorplan stops if the partition's outline gives another die. Above M6 the top crosses a partition only on
M7, which is vertical, so east-west top wiring runs in the horizontal channels
and strips. M8 and M9 carry a power mesh (1.6 um straps at 8 um) over the whole
die, fed from a checkerboard array of bumps of both rails at a 40 um pitch
(66 bumps), and M7 stacks reach down to the partitions' M6 supply pins.

Clocks
------

In the partition the clock tree's trunk nets route on M5 and M6 and the leaf
buffers drive M2 to M4. The three macros' clock pins hang on the register tree
through one buffer each, so they are clocked with the flops. The routed tree
has an insertion delay of 227 to 235 ps and 7.6 ps of skew.

At the top the clock enters at the south edge, rises on an M7 trunk and
branches on M6 along the horizontal channels to each group's clock pin at the
middle of its south edge. The registers that exchange data with partitions
(the spine's mid stage and the hub's input registers) are clocked late by the
partitions' insertion delay. The west pin registers and east output registers
hang on an early branch, because their port budgets leave no room for that
latency.

Power
-----

The static drop limit of 3% per rail is shared between the levels, since their
drops add: 0.9% inside a partition and 2.0% at the top. For the drop analysis
each 1R1W macro counts 1.5 mW and the 256x64 macro 0.8 mW.

The partition's supply pins are its M6 straps, 13 of VDD and 13 of VSS, which
run east and west across its width. Each strap stays one wire, but its pin is
cut into abutting pieces of 5.406 um (25 a strap, 325 of each rail in the
abstracts of releases 1.0 and 1.2), the pitch at which the top's M7 straps of
both rails cross it. The top's drop analysis reads a
hardened partition's current through its pin shapes, so the pieces put that
current where it is drawn, along the straps. With whole straps as pins the
current entered at twelve points a partition, and the top read 2.53% of drop
at those points (run "Top sign-off, whole run on the rerouted top"); with the
pieces and the same grid and bumps it read 0.60% on VDD and 0.78% on VSS (run
"Top drop with the partition's pins in pieces").

Test
----

Every flop is a scan flop except those of the reset synchronizers. A partition
has two chains of about 2,180 flops, brought out through the top as chains 2g
and 2g+1 of group g. Chains are first stitched by location after global
placement and stitched again along the clock tree once it is built: a chain
takes the flops of one leaf buffer after another, so that almost every hop
shares its whole clock path and needs no hold buffer. The top has chain 16 for its
clk_core flops and chain 17 for its clk_reg flops, so no chain crosses a clock
domain, and no chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` as their test enable, and ``test_mode`` bypasses the reset
synchronizers. In ``shift`` both clocks run at 10 ns.

``scan_en`` is held at 0 in ``func``. In ``shift`` it is timed as an input on
the shift clocks, with the scan data's budget (2 ns at the top pins, 4 ns at a
partition's), so that its buffer tree reaches every SE pin within the shift
cycle. The layout flow leaves it free with a 400 ps budget, which gives it a
buffer tree at each level.

Release 1.1: band saturation flags
----------------------------------

Release 1.1 adds the ``band_saturated`` bits of ``STATUS`` and reads 2 in
``ID[3:0]``. The partition is not touched. The change is made as an ECO on the
routed release 1.0 top, as a late change reaches a block whose layout is signed
off, and the release 1.0 sources and scripts stay as they are, so that the
build still makes the release 1.0 databases.

Logic
~~~~~

The east stage of the band combiner loads a clipped bit per band (I or Q
saturated) together with the instant's samples. The flag of band b is set at
the end of the cycle in which ``output_valid`` is high and the east stage holds
a clipped instant of band b. The east stage holds each instant for four cycles,
so in that cycle it still holds the instant that is at the pins. The flags take
the hub's core reset, like the rest of the hub. The register port decodes the
clear from a write to ``STATUS`` (``cfg_wdata[18:16]``, one cycle pulse in the
cycle in which the write is executed) and reads the flags into ``STATUS``
beside the running bits. The flags sit in the hub, so the read path from the
flags to the register port's read data register and the clear path back are
single-cycle clk_core paths across the die, as the running bits' path is in
release 1.0. The change adds six flops, three for the clipped bits and three
flags, and a few tens of gates.

A core reset that falls in the cycle in which a clipped instant is at the pins,
or in the cycle before, masks ``band_valid`` at once, while the flag can still
be set at the end of that instant's cycle. Such a flag is never read: from the
cycle after the reset falls, the register port executes no access, and the
hub's reset clears the flag before the port executes one again.

ECO
~~~

The change is a patch to the RTL, the model and the testbench, applied to a
copy of the sources. The copy is synthesized with the release 1.0 synthesis
script and compared with the release 1.0 netlist: registers added and removed,
and the registers and outputs whose logic differs. The ECO script then works on
the routed release 1.0 database:

1. A target netlist is built from the new synthesized one, with the scan flops
   and chains of the release layout (each flop takes its routed master and its
   scan input's source). The six new flops become scan flops and are spliced
   into chain 16 next to the hub flop whose location is nearest to the east
   stage.
2. The router's netlist update pairs registers, partitions and ports by name,
   proves which nets of the routed design still carry the same signals, and
   changes only what differs. Every other cell, the clock tree, the scan
   chains and the repair buffers stay.
3. New cells are placed beside the cells they connect (the mean location of
   their pins' other cells) and legalized with every existing cell locked.
4. The nets whose pins changed lose their wires and are routed again,
   globally and then in detail, by incremental routing.
5. Setup, hold and slew are repaired on the extracted layout, again with only
   new and resized cells free to move, followed by fill and the final stage.

The ECO has its own sign-off configuration, with the top's locked limits and a
``[frozen]`` table that holds the ports, the pin shapes and their order, and
the outline to the release 1.0 layout. The placement of the release cells is
held too, with the cells that the ECO removes or moves listed. The goals bound
the cells added, removed and moved and the nets routed again.

Release 1.2: partition power recovery
-------------------------------------

Release 1.2 takes power and cells out of the partition at its release 1.0
abstract: ports, pin shapes, pin order and outline stay, so the release 1.1
top takes the new partition in all eight slots with its own layout
unchanged. The function at the ports is that of release 1.1. The partition's
power on the workload is at most 21.5 mW, 10% under release 1.0's 23.9 mW,
and its final layout holds at most 26,000 cells (section "Size"). The plan
of the work is "Power and area recovery in the partition, release 1.2".

The memories' clocks are gated. Each register file's write clock passes a
clock gate enabled by its write enable, and the record memory's clock a gate
enabled by its access enable; the read clocks stay on the datapath clock.
Each gate takes ``scan_en`` as its test enable, so the memories are clocked
in ``shift`` as before. The memories do nothing on an edge without their
enable, so no output changes, while the memories' views, which charge every
clock edge, see a quarter of the write edges and almost none of the record
memory's. In simulation each wrapper checks that its gated clock rises only
in cycles with its enable.

The layout keeps the release 1.0 tree structure and guard bands, drops the
repairs of the timing-driven placement, which buffered from the wire
estimates of an unfinished placement, and gives the slack of the paths that
do not bind to smaller cells of the RVT flavour. The partition and the top
with it each have a sign-off configuration of their own.

Release 1.3: 900 MHz speed grade
--------------------------------

Release 1.3 is a faster grade of the block: ``clk_core`` at 1.111 ns with
33.3 ps of setup uncertainty, 225 MS/s a channel, with the function of
release 1.2, its latency of 33 cycles and its footprint (the partition's
outline and pins, the top's die, floorplan and pins). Both levels are laid
out again as ``channel_group_900`` and ``propagation_emulator_900`` at the
end-of-life margins above. The west and east budgets keep their shares of the
period (444, 604 and 556 ps), and the partition's budgets follow the 900 MHz
top (section "Timing budget" counts them the same way): 600 ps for
``in_*``, 250 ps for ``in_epoch``, 450 ps for ``rst_n``, 650 ps for the
configuration bus in, 725 ps for ``out_*`` and 875 ps for ``cfg_ack`` and
``cfg_rdata`` out. Power at TT on the workload is at most 23.9 mW a
partition and 197.4 mW for the block.

The one change to the RTL is in the configuration slave: it registers the
bus's write flag and offset, with the offset decoded, a cycle ahead of the
request, which the register port allows because it holds the bus from the
cycle before it raises the request. The answer keeps its cycle. The plan of
the work is "900 MHz speed grade, release 1.3".

Release 1.5: sixteen-channel derivative
---------------------------------------

Release 1.5 is a second product for 16 channels. Four hardened
``channel_group`` partitions of release 1.2, as signed off, stand under a new
top ``propagation_emulator`` with instances ``u_group0`` to ``u_group3``. The
function is that of release 1.2 for 16 channels, at 800 MHz with every limit
of the 32-channel part. Everything not named here is as in the sections above,
with groups 0 to 3 only.

Ports
~~~~~

Lane k (0 to 3) feeds group k, so the lanes shrink to ``lane_valid[3:0]``,
``lane_slot[7:0]`` and ``lane_sample[95:0]``, with the bit positions of section
"Sample format and interleave". Channel 4k+s is slot s of group k. The band
outputs, the register port, the clocks, the resets, ``scan_en`` and
``test_mode`` keep their names and widths. There are ten scan chains,
``scan_in[9:0]`` and ``scan_out[9:0]``: chains 2k and 2k+1 run through group
k, chain 8 through the top's clk_core flops and chain 9 through its clk_reg
flops.

Band sums
~~~~~~~~~

The hub sums the running groups' outputs of each band over the four slots of
an instant as in section "Band sums" and keeps the 32-channel part's scaling,
``acc >>> 2``, so that a channel reaches the converter at the same level on
both products. Sixteen 16-bit channels on one band give acc from
16 x -32,768 = -524,288 to 16 x 32,767 = 524,272, so ``acc >>> 2`` lies in
-131,072 to 131,068 and always fits the 18-bit output. The derivative has no
clamp and no saturation flags, and ``STATUS[18:16]`` reads zero. All 16
channels at -32,768 on one band give -131,072 on that band, and all at
+32,767 give 131,068.

Registers
~~~~~~~~~

Targets 0 to 3 are the groups. Targets 4 to 7 have no group behind them:
an access to them is acknowledged, a read returns zero and a write is
ignored, as for an unused target, so software written for the 32-channel
part never waits on a missing group. ``GROUP_RUN[3:0]`` holds the run bits,
and ``GROUP_RUN[7:4]`` and ``STATUS[15:12]`` read zero. ``ID`` reads
0x50454D22, as in release 1.2. The top register ``CHANNELS`` at offset 0x010
tells the products apart: it reads 0x00000410 on the derivative (bits 7:0 the
channel count, 16, and bits 11:8 the group count, 4), and zero on the
32-channel part, where the offset is unused.

Latency
~~~~~~~

The pipeline is that of the 32-channel part, so the latency is fixed at
25 + 4N cycles, 33 with two allpass sections, against the limit of 36.
``ALLPASS_SECTIONS`` stays 2, since the partition is reused as built.

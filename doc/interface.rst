Propagation emulator: interface
===============================

This document gives what is seen at the ports and registers of
``propagation_emulator`` and of its partition ``channel_group``. Arithmetic,
latency, records and resets are defined in the design specification.

Top-level ports
---------------

===== ================ ===== ========= =============================================
edge  port             width direction meaning
===== ================ ===== ========= =============================================
west  lane_valid       8     in        sample valid, one bit per lane
west  lane_slot        16    in        slot tag, bits 2k+1:2k for lane k
west  lane_sample      192   in        bits 24k+23:24k for lane k, I high, Q low
west  epoch_strobe     1     in        one-cycle pulse with a slot-0 sample
east  band_valid       3     out       one bit per band (0 L1, 1 L2, 2 L5)
east  band_sample      108   out       bits 36b+35:36b for band b, I high, Q low
south reg_req          1     in        register request (clk_reg)
south reg_write        1     in        1 write, 0 read
south reg_addr         16    in        byte address, bits 1:0 ignored
south reg_wdata        32    in        write data
south reg_ack          1     out       register acknowledge (clk_reg)
south reg_rdata        32    out       read data, valid while reg_ack is high
south clk_core         1     in        800 MHz core clock
south clk_reg          1     in        100 MHz register clock
south rst_core_n       1     in        core reset, active low, asynchronous
south rst_reg_n        1     in        register reset, active low, asynchronous
south scan_en          1     in        scan shift enable
south test_mode        1     in        held high in shift mode
south scan_in          18    in        scan chain inputs
south scan_out         18    out       scan chain outputs
===== ================ ===== ========= =============================================

All inputs but the register port are sampled on the rising edge of clk_core and
all outputs but the register port are launched from it. The register port is
timed on clk_reg. Scan chains 2g and 2g+1 run through group g, chain 16 through
the top's clk_core flops and chain 17 through its clk_reg flops. Before scan
insertion ``scan_out`` is driven low.

The two reset pins are the exception. Each one gates its domain's outputs
through the asynchronous clear of its reset synchronizer, so these outputs go
low as soon as the pin falls, with no clock edge, and stay low until the
synchronizer releases:

============ ========================== ===============================================
reset pin    outputs forced low at once released
============ ========================== ===============================================
rst_core_n   band_valid, band_sample    at the third clk_core edge after the pin rises
rst_reg_n    reg_ack, reg_rdata         at the third clk_reg edge after the pin rises
============ ========================== ===============================================

Apart from this asynchronous fall every output, these four included, is
launched from its clock. ``scan_out`` is not gated by either reset. In
``test_mode`` the synchronizers are bypassed, so the gated outputs follow their
reset pin both ways without a clock.

Register port protocol
----------------------

The port uses a four-phase handshake on clk_reg:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The port executes the access once in the clk_core domain and raises
   ``reg_ack``. ``reg_rdata`` carries a read's data while ``reg_ack`` is high
   and is zero at all other times, a write's acknowledge included.
3. The host lowers ``reg_req``. The port then lowers ``reg_ack``.
4. The host may raise ``reg_req`` again once ``reg_ack`` is low.

Let R be the clk_reg edge at which the port takes the access, with the core out
of reset. That is the first edge that samples ``reg_req`` high, unless the
previous access's done level is still on its way back through the clk_reg
synchronizer, which happens when a request follows the previous acknowledge at
once. The access is executed in the clk_core cycle that starts at the fourth or
the fifth clk_core rising edge after R, depending on how the request
synchronizer resolves; this is the access's execution cycle. With the core out
of reset, ``reg_ack`` rises at the fourth or fifth clk_reg edge after R, or the
sixth for a ``RECORD_CTRL`` access, so a host that answers each change at the
next edge completes an access in seven to nine clk_reg cycles.

``reg_ack`` and ``reg_rdata`` fall as soon as ``rst_reg_n`` falls, without
waiting for a clk_reg edge, and are low while the register reset lasts. A
register reset ends the access in flight without an acknowledge, and that
access has been executed once or not at all. ``reg_req`` must be low while
``rst_reg_n`` is low.

A core reset masks ``reg_ack`` and ``reg_rdata`` from the first clk_reg edge
after ``rst_core_n`` falls, through a synchronizer of its own on clk_reg, until
the core is out of reset and its reset state has crossed back to clk_reg
through a three-stage synchronizer. So ``reg_ack`` never rises while the core
is in reset, and through a core reset it changes only at clk_reg edges; a fall
of ``rst_core_n`` within the synchronizer's resolution time of an edge counts
at that edge or the next. An access whose request is seen while the core is in
reset is executed once after the core reset ends. An access that was executed
before a core reset is not executed again; its acknowledge may be seen before
the reset or after it ends. An acknowledge that is high when the reset comes
stays high for at least the clk_reg cycle in which it rose, and is given again
after the reset if ``reg_req`` is still high.

Address map
-----------

``reg_addr[15:12]`` selects the target and ``reg_addr[11:0]`` is the byte offset
within it. Targets 0 to 7 are the groups, target 8 the top. Reads of an unused
target or offset return zero and writes to them are ignored; both are
acknowledged. Bits that the tables do not name read zero and ignore writes, and
a read of ``RECORD_CTRL`` returns zero.

Top registers (target 8)

====== ============ ===== =====================================================
offset name         type  bits
====== ============ ===== =====================================================
0x000  ID           ro    [31:8] 0x50454D, [7:4] ALLPASS_SECTIONS, [3:0] 2
                          (1 before release 1.1)
0x004  GROUP_RUN    rw    [7:0] requested run bit per group, applied at a strobe
0x008  EPOCH        ro    [7:0] strobes counted since core reset, modulo 256
0x00C  STATUS       rw1c  [0] strobe_misaligned (sticky); [15:8] running groups
                          (read only); [18:16] band_saturated for L1, L2 and L5
                          (sticky, from release 1.1)
====== ============ ===== =====================================================

``strobe_misaligned`` is set by a strobe that arrives a number of cycles after
the previous strobe that is not a multiple of four. The first strobe after a
core reset never sets it.

``band_saturated[b]`` (bit 16 + b) is set by a band sum of band b that
saturates in I or Q (design specification, "Band sums"). Release 1.1 adds these
bits and reads 2 in ``ID[3:0]``. The rest of the interface, latency and every
output sample included, is that of release 1.0.

Group registers (targets 0 to 7)

====== ============= ===== ====================================================
offset name          type  bits
====== ============= ===== ====================================================
0x000  RECORD_LO     rw    low half of the record word to write, or read back
0x004  RECORD_HI     rw    high half
0x008  RECORD_CTRL   wo    [7:0] memory address {channel, slot, word};
                           [8] 0 commit RECORD_HI:RECORD_LO to memory,
                           1 read memory into RECORD_HI:RECORD_LO
0x00C  CHANNEL_BAND  rw    [2s+1:2s] band of channel s (0 L1, 1 L2, 2 L5, 3 none)
0x010  STATUS        rw1c  [3:0] underflow per channel, [4] input_error (sticky);
                           [11:8] live channels, [12] running (read only)
0x014  EPOCH         ro    [7:0] the group's epoch counter
0x018  COMPLETE_LO   ro    complete flags of channels 0 and 1 (bit 16s+slot)
0x01C  COMPLETE_HI   ro    complete flags of channels 2 and 3
====== ============= ===== ====================================================

A write to a rw1c register clears the bits written as one. All registers reset
to zero on core reset.

Where requests meet
-------------------

Record prefetch against register access to the record memory
  The prefetch has priority. A ``RECORD_CTRL`` access waits while a prefetch
  burst (four reads) is under way and is executed in the first free cycle, so
  it waits at most four clk_core cycles, and its acknowledge follows its
  execution.

Record commit against the epoch switch
  A record is staged only if its slot was complete when the prefetch read its
  first word, and committing any word of a slot clears that slot's flag.

Rewriting a staged record
  Once staged, a record is held in the staging registers. Rewriting its slot
  in memory does not change it; the new contents are used only if the slot's
  flag is set again before the prefetch for that epoch, which happens only when
  nothing is staged.

A STATUS access against a new event
  A write clears only the bits written as one, so a write of zero leaves a
  bit as it is. A clearing write executed in the same clk_core cycle as an
  event that sets the bit (a misaligned strobe, or a saturated instant at the
  east pins) leaves the bit set. At the ports this reads as follows for
  ``band_saturated``, with R and the execution cycle of section "Register
  port protocol". A read returns
  one, and a clearing write clears the bit, for a saturated instant whose
  ``band_valid`` cycle ends at or before the fourth edge. For an instant whose
  ``band_valid`` cycle starts at or after the fifth edge, a read returns the
  bit's earlier value and a clearing write leaves the bit set. For an instant
  in the cycle between the two edges, either outcome is allowed.

GROUP_RUN against a strobe
  The groups and the hub sample the run bits in the same clk_core cycle of each
  strobe, so a write in any cycle applies to every consumer at the same strobe.

Register accesses against events at the pins
  Counted from an access's execution cycle (section "Register port
  protocol"), a top register access sees a strobe from the third clk_core
  cycle after the strobe's cycle at the pins, and a group register access
  sees it from the second. ``input_error`` is seen from the third cycle after
  the cycle of the bad sample. A clearing write executed earlier than that
  leaves ``strobe_misaligned``, ``underflow`` or ``input_error`` set. A
  ``GROUP_RUN`` write applies at a strobe if it is executed no later than the
  cycle after the strobe's cycle at the pins; otherwise it applies at the
  next strobe. A record is used at its strobe if the commit of its word 3 is
  executed at least six cycles before the strobe's cycle at the pins, and it
  is dropped otherwise. A commit that was acknowledged before the strobe
  always meets this. The prefetch that follows a strobe clears the flags of
  the next epoch's slots one channel after another, all within 40 cycles of
  the strobe's cycle at the pins. A read of ``COMPLETE_LO`` or
  ``COMPLETE_HI`` in that time may show any of those flags still set.

A reset during a transfer
  See the design specification's section on resets. Each access is executed
  exactly once, whether a core reset falls before, during or after its
  execution.

Partition ports (``channel_group``)
-----------------------------------

===== ============== ===== ========= ============================================
edge  port           width direction meaning
===== ============== ===== ========= ============================================
west  in_valid       1     in        sample valid
west  in_slot        2     in        slot tag
west  in_sample      24    in        I [23:12], Q [11:0]
west  in_epoch       1     in        epoch strobe, with a slot-0 sample
east  out_valid      1     out       output sample valid (group running)
east  out_band       2     out       band of the channel (3 none)
east  out_sample     32    out       I' [31:16], Q' [15:0]
south clk_core       1     in        core clock
south rst_n          1     in        synchronized core reset, active low
south cfg_req        1     in        configuration request, held until cfg_ack
south cfg_write      1     in        1 write, 0 read
south cfg_addr       8     in        byte offset of a group register
south cfg_wdata      32    in        write data
south cfg_run        1     in        requested run bit, applied at in_epoch
south cfg_ack        1     out       one-cycle acknowledge
south cfg_rdata      32    out       read data, valid with cfg_ack
south scan_en        1     in        scan shift enable
south scan_in        2     in        scan chain inputs
south scan_out       2     out       scan chain outputs
===== ============== ===== ========= ============================================

The configuration bus is synchronous to clk_core. The top raises ``cfg_req``
to one group with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and holds them
until the group answers with ``cfg_ack`` for one cycle; ``cfg_req`` then falls
in the next cycle. A group answers a register access in the cycle after the
request and a record memory access when the memory is free.

The top's register port drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
from the cycle before it raises ``cfg_req``, since it captures the access one
cycle and raises the request the next. The 900 MHz grade's partition relies on
that: it registers the write flag and the decoded offset a cycle ahead of the
request, so a top that raises ``cfg_req`` together with a new address must not
be used with that grade.

Sixteen-channel derivative
--------------------------

The derivative of release 1.5 has four groups under the same top name. Its
ports differ from the table above only in these rows:

===== ================ ===== ========= =============================================
edge  port             width direction meaning
===== ================ ===== ========= =============================================
west  lane_valid       4     in        sample valid, one bit per lane
west  lane_slot        8     in        slot tag, bits 2k+1:2k for lane k
west  lane_sample      96    in        bits 24k+23:24k for lane k, I high, Q low
south scan_in          10    in        scan chain inputs
south scan_out         10    out       scan chain outputs
===== ================ ===== ========= =============================================

Chains 2k and 2k+1 run through group k, chain 8 through the top's clk_core
flops and chain 9 through its clk_reg flops. The register port protocol, the
reset behaviour of the outputs and the group registers are as above.

Targets 0 to 3 are the groups. Targets 4 to 7 behave as unused targets: an
access is acknowledged, a read returns zero and a write is ignored. The top
registers differ as follows:

====== ============ ===== =====================================================
offset name         type  bits
====== ============ ===== =====================================================
0x000  ID           ro    0x50454D22
0x004  GROUP_RUN    rw    [3:0] requested run bit per group; [7:4] read zero
0x00C  STATUS       rw1c  [0] strobe_misaligned (sticky); [11:8] running groups
                          (read only); [15:12] and [18:16] read zero
0x010  CHANNELS     ro    [7:0] channel count, 16; [11:8] group count, 4
====== ============ ===== =====================================================

``CHANNELS`` is the read that tells the products apart: the 32-channel part
has no register at offset 0x010 and reads zero there. Sixteen channels can
not take a band sum out of the 18-bit range (design specification, "Release
1.5: sixteen-channel derivative"), so the derivative has no
``band_saturated`` flags.

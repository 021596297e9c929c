Calcite-CFR interface
=====================

These notes give what is seen at the ports and registers of ``cfr``, fully enough to verify the block from. The data
path, its numerics and its timing are in the Calcite-CFR specification, whose timing convention (edges counted on
``core_clk``, values sampled at an edge) is used here too.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - notes
   * - core_clk
     - in
     - 1
     -
     - west, middle
     - 107.52 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - west, middle
     - active low, asserted asynchronously
   * - in_data
     - in
     - 64
     - core_clk
     - west
     - lane L in bits 32L+31..32L, I in the upper half
   * - in_valid, in_phase
     - in
     - 2, 2
     - core_clk
     - west
     - one bit per lane; phase names the antenna within the lane
   * - out_data
     - out
     - 64
     - core_clk
     - east
     - zero while the lane's out_valid is low
   * - out_valid, out_phase
     - out
     - 2, 2
     - core_clk
     - east
     - out_phase is zero while out_valid is low
   * - cap_in_data, cap_in_valid, cap_in_frame
     - in
     - 128, 1, 1
     - core_clk
     - south
     - capture bus in
   * - cap_out_data, cap_out_valid, cap_out_frame
     - out
     - 128, 1, 1
     - core_clk
     - north
     - three cycles after cap_in
   * - reg_clk
     - in
     - 1
     -
     - north, west end
     - 50 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     - async
     - north, west end
     - active low, asserted asynchronously
   * - reg_req, reg_we
     - in
     - 1, 1
     - reg_clk
     - north, west end
     - request and write enable
   * - reg_addr, reg_wdata
     - in
     - 12, 32
     - reg_clk
     - north, west end
     - word address, write data
   * - reg_ack, reg_rdata
     - out
     - 1, 32
     - reg_clk
     - north, west end
     - acknowledge, read data
   * - test_mode, scan_en
     - in
     - 1, 1
     - static, reg/core
     - south, west end
     - low in functional operation
   * - scan_in
     - in
     - 9
     - core_clk (0-7), reg_clk (8)
     - south, west end
     - scan chain inputs
   * - scan_out
     - out
     - 9
     - core_clk (0-7), reg_clk (8)
     - south, west end
     - low while test_mode is low

Sample ports
------------

A lane's sample is taken at every ``core_clk`` rising edge, valid or not. ``in_phase`` must alternate in every cycle,
valid or not, so that each antenna's samples stay two cycles apart. A break of the alternation zeroes that cycle's
sample, is counted and sets a sticky bit, and the sequence restarts from that cycle's phase (design review DR-9).

The result of a sample is on ``out_data`` 584 cycles later, with its valid and phase bits. ``out_data`` and
``out_phase`` are zero while ``out_valid`` is low. Both lanes take and give one sample per cycle, so the block moves
2.0 samples per cycle when every input cycle is valid.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The requester drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``. It holds all four until
   it sees ``reg_ack`` high. During a reset of either domain it may lower ``reg_req``, and the access is then
   performed or dropped whole as under Resets.
2. The block performs the access in the ``core_clk`` domain and raises ``reg_ack``. ``reg_rdata`` changes only at
   the edge at which ``reg_ack`` rises and holds until the next acknowledge, or until a reset of either domain clears
   it to zero: the data for a read, zero for a write.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The requester starts the next access only after it has seen ``reg_ack`` low.

``reg_ack`` is a level, not a pulse: it stays high until ``reg_req`` has fallen and the ``core_clk`` side has
returned to idle. A ``reg_req`` that is still high after either reset starts a new access, which is performed and
acknowledged once the reset is over.

Handshake, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle-level behaviour below is what the reference model follows. All flags are registers.

On each ``reg_clk`` rising edge, unless the register side is in reset:

- ``ack_meta`` and ``ack_sync`` take ``ack_flag`` through a two-flop synchronizer.
- If ``req_hold`` is low, ``reg_ack`` is low and ``reg_req`` is high, the access is accepted: ``req_hold`` is set and
  ``reg_addr``, ``reg_we`` and ``reg_wdata`` are copied into holding registers.
- If ``req_hold`` and ``ack_sync`` are high, ``req_hold`` is cleared, ``reg_ack`` is set and ``reg_rdata`` takes the
  ``core_clk`` side's read data.
- If ``reg_ack`` is high and ``reg_req``, ``ack_sync`` and ``req_hold`` are all low, ``reg_ack`` is cleared.

On each ``core_clk`` rising edge, unless the core domain is in reset:

- ``reset_meta`` and ``reset_sync`` take ``reg_rst_n`` through a two-flop synchronizer. While ``reset_sync`` is low,
  ``req_meta``, ``req_sync``, ``ack_flag`` and any waiting pulse-table access are cleared, and nothing is performed.
- Otherwise ``req_meta`` and ``req_sync`` take ``req_hold`` through a two-flop synchronizer.
- If ``req_sync`` is high and ``ack_flag`` low, the access is due. A register access is performed at that edge P:
  a write updates the register at P, a read captures the register's value from before P into the read data
  register (a write loads zero there), and ``ack_flag`` is set at P. A pulse-table access follows the rules below.
- If ``req_sync`` is low and ``ack_flag`` high, ``ack_flag`` is cleared.

The holding registers are not reset. They change only when an access is accepted, and the ``core_clk`` side reads
them only while ``req_sync`` is high, so they are stable whenever they are read.

Pulse-table accesses
~~~~~~~~~~~~~~~~~~~~

An access to a stage's pulse table is due at edge P as above. Then:

- If the stage enable sampled at P is set, the access is refused: a write is not performed, a read returns zero, the
  stage's sticky table error bit is set at P, and ``ack_flag`` is set at P.
- Otherwise the access waits until the first edge P' >= P at which the stage is idle (Calcite-CFR specification,
  idle status). It is performed at P' and ``ack_flag`` is set at P'+2. A write stores the word at that tap address in
  every copy of the stage's table. A read returns the word of copy 0.

While a stage is disabled its generators drain in at most 528 cycles, so a waiting access is delayed by at most that
(design review DR-3). ``reg_ack`` stays low while it waits.

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a two-flop synchronizer in its own
domain, and both are bypassed in the ``shift`` mode (``test_mode`` high).

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves
   * - core_rst_n
     - the whole core_clk domain: registers to their reset values, counters, sticky bits, allocators, generators, the
       valid and phase bits of every pipeline, the phase checkers, the capture pipe's valid and frame bits; and
       asynchronously the register port's reg_clk side, so that reg_ack and reg_rdata fall at once
     - the contents of the delay lines and pulse tables, the data bits of the pipelines
   * - reg_rst_n
     - asynchronously the register port's reg_clk side (reg_ack and reg_rdata fall at once); after two core_clk
       edges, the core_clk side of the handshake, synchronously
     - every register, counter and table, and all of the data path

The core domain leaves reset at the second ``core_clk`` rising edge after ``core_rst_n`` rises, and the first sample
taken after a reset is the one captured at the third edge. Its phase starts the antenna sequence. The register side
leaves reset at the second ``reg_clk`` rising edge after both ``reg_rst_n`` and ``core_rst_n`` are high, and can
accept an access at the third.

No port accepts a transfer while the logic behind it is in reset: samples and the capture bus are ignored and their
outputs are low, except ``cap_out_data``, which is not reset and has meaning only while ``cap_out_valid`` is high.
``reg_ack`` is low and no access is accepted. ``reg_ack`` is never high while either side of the
handshake is in reset.

A ``reg_rst_n`` alone clears the handshake in ``core_clk`` synchronously, two edges after it falls. A register
access due at an earlier edge, or a pulse-table access already performed, takes effect whole. A pulse-table access
still waiting for idle is dropped whole, as is any later access. A register or table word therefore always holds
either its old or its new value (design review, second review case 1). The holding registers are not reset.

Minimum reset length: each reset must stay low for at least 40 ns (two ``reg_clk`` periods, more than four
``core_clk`` periods). That covers the two-flop synchronizer of ``reg_rst_n`` in ``core_clk`` and the handshake flags
that it clears.

Register map
------------

Addresses are word addresses. Unused bits read as zero and are ignored on writes. An address that is not listed reads
as zero and ignores writes. Thresholds are magnitudes in the sample LSB. Gains are unsigned Q1.15 (0x8000 = 1.0).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - CONFIG
     - RO
     - G
     - 3:0 generators per lane and stage (3)
   * - 0x001
     - CTRL
     - RW
     - 0
     - 0 CLIP_EN, 1 STAGE1_EN, 2 STAGE2_EN
   * - 0x002
     - STATUS
     - RO, W1C
     - 0x3
     - 0 STAGE1_IDLE (RO), 1 STAGE2_IDLE (RO), 2 PHASE_ERROR0, 3 PHASE_ERROR1, 4 TABLE_ERROR1, 5 TABLE_ERROR2,
       6 STAGE1_REGROWTH, 7 STAGE2_REGROWTH (both new in release 1.1), 8 STAGE1_DROP, 9 STAGE2_DROP (both new in
       release 1.4)
   * - 0x004
     - CLIP_THRESHOLD
     - RW
     - 0xFFFF
     - 15:0
   * - 0x008
     - STAGE1_THRESHOLD
     - RW
     - 0xFFFF
     - 15:0
   * - 0x009
     - STAGE1_GAIN
     - RW
     - 0x8000
     - 15:0
   * - 0x00C
     - STAGE2_THRESHOLD
     - RW
     - 0xFFFF
     - 15:0
   * - 0x00D
     - STAGE2_GAIN
     - RW
     - 0x8000
     - 15:0
   * - 0x010 + a
     - STAGE1_REGROWTH0..3
     - RO, clear on write
     - 0
     - 15:0 samples of antenna a above the stage 1 threshold after stage 1
   * - 0x014 + a
     - STAGE2_REGROWTH0..3
     - RO, clear on write
     - 0
     - 15:0 the same after stage 2
   * - 0x018 + L
     - STAGE1_ALLOCATIONS0..1
     - RO, clear on write
     - 0
     - 15:0 peaks of lane L given a stage 1 generator
   * - 0x01A + L
     - STAGE2_ALLOCATIONS0..1
     - RO, clear on write
     - 0
     - 15:0 the same in stage 2
   * - 0x01C + L
     - STAGE1_DROPS0..1
     - RO, clear on write
     - 0
     - 15:0 peaks of lane L dropped in stage 1 for lack of a free slot
   * - 0x01E + L
     - STAGE2_DROPS0..1
     - RO, clear on write
     - 0
     - 15:0 the same in stage 2
   * - 0x020 + L
     - PHASE_ERRORS0..1
     - RO, clear on write
     - 0
     - 15:0 phase errors of lane L
   * - 0x100 + k
     - STAGE1_PULSE0..255
     - RW (rules above)
     - not reset
     - 31:16 hI, 15:0 hQ of tap k, Q1.15
   * - 0x200 + k
     - STAGE2_PULSE0..255
     - RW (rules above)
     - not reset
     - the same for stage 2

Counters are 16 bits and stop at 0xFFFF. Antenna a is 2L + phase.

The sticky bits of STATUS (2 to 9) are set by their events and cleared by writing a one to them, or by the core
reset. ``STAGE1_REGROWTH`` and ``STAGE2_REGROWTH`` are new in release 1.1, so that software learns from one read
whether a stage left any sample above its threshold. Such a bit is set at every edge at which one of its stage's four
regrowth counters counts an event, and also at an edge at which such an event meets a counter that stands at 0xFFFF.
Release 1.0 reads bits 6 and 7 as zero.

``STAGE1_DROP`` and ``STAGE2_DROP`` are new in release 1.4, so that software learns from one read whether a stage
dropped a peak for lack of a free generator. Such a bit is set at every edge at which either lane's drop counter of
its stage counts an event, and also at an edge at which such an event meets a counter that stands at 0xFFFF, so the
bit and the two counters agree edge for edge. A disabled stage drops nothing and sets nothing. Releases 1.0 to 1.3
read bits 8 and 9 as zero.

A write to STATUS returns zero on ``reg_rdata``, as every write does, also while a sticky bit is set.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counter read at the edge of an increment
     - the read returns the value from before that edge
   * - counter cleared at the edge of an increment
     - the counter holds that edge's increment (0 or 1), so no event is lost
   * - sticky bit cleared at the edge of its event
     - the bit stays set
   * - STATUS read at the edge of a regrowth event (release 1.1)
     - the read returns the value from before that edge, so the bit may still read as zero
   * - regrowth event at a counter that stands at 0xFFFF (release 1.1)
     - the counter stays at 0xFFFF, and the stage's regrowth bit is set
   * - regrowth bit of one stage cleared (release 1.1)
     - the other stage's bit and the other sticky bits keep their values
   * - STATUS read at the edge of a peak drop (release 1.4)
     - the read returns the value from before that edge, so the bit may still read as zero
   * - peak drop at a drop counter that stands at 0xFFFF (release 1.4)
     - the counter stays at 0xFFFF, and the stage's drop bit is set
   * - drop bit of one stage cleared (release 1.4)
     - the other stage's bit and the other sticky bits keep their values
   * - write of one to a drop bit at the edge of a peak drop (release 1.4)
     - the bit stays set, and the write returns zero on ``reg_rdata``
   * - threshold or gain written while a peak is in flight
     - each sample uses the values sampled at its own edges (clip at n+2, stage detection and error at s0+1, regrowth
       at o+1), so a sample sees either the old or the new value in all its steps of one unit
   * - stage disabled while generators run
     - running slots finish all 256 taps, no new peak is allocated from the allocation edge that samples the new
       value on
   * - stage enabled again
     - peaks whose allocation edge samples the enable as set are allocated
   * - pulse-table write or read while the stage is enabled
     - refused, sticky TABLE_ERROR bit set, read returns zero
   * - pulse-table write or read while the stage is disabled and draining
     - waits with reg_ack low until the stage is idle, then performed
   * - clip enable or threshold written mid-stream
     - takes effect for the samples whose n+2 edge follows the write edge
   * - two accesses
     - impossible: one access at a time by the handshake

Test ports
----------

``test_mode`` and ``scan_en`` are low in functional operation. A scan test holds ``test_mode`` high, runs both clocks
at 25 MHz and bypasses the reset synchronizers. While ``scan_en`` is high the clock gates are open and the nine scan
chains shift from ``scan_in`` to ``scan_out``. An edge with ``scan_en`` low captures the functional paths. ``scan_en``
changes only within the window that the integration notes give (Scan). Both resets must be held high through the
test, since with the synchronizers bypassed either would clear its flip-flops at once. Chains 0 to 7 shift on
``core_clk`` and chain 8 on ``reg_clk``. ``scan_out`` is low while ``test_mode`` is low.

Calcite-CFR specification
=========================

Calcite-CFR is the transmit crest factor reduction block of the macro radio unit. It takes two lanes of complex
samples, each lane carrying two antennas interleaved, clips each sample to a magnitude threshold and then removes
the remaining peaks in two pulse-cancellation stages. It also passes the observation receiver's capture bus from
the south edge to the north edge. The block is implemented on sky130 (sky130_fd_sc_hd and the sky130 SRAM macros)
and taken to GDS. The same RTL, with the IHP SG13G2 kit wrappers, is synthesized as the reference.

The ports, the register map and the behaviour under reset are given in the interface notes (Calcite-CFR interface).
This document gives the data path, its numerics and timing, the floorplan and the clocking.

Overview
--------

Each lane moves one complex sample per cycle of ``core_clk`` (107.52 MHz). The two antennas of a lane alternate
cycle by cycle, so each antenna runs at 53.76 MSPS. There is no back-pressure and no stall. A cycle with
``in_valid`` low carries a zero sample, so every register, delay line and generator advances in every cycle and the
latency is fixed.

.. code-block:: text

   in_ --> input reg --> phase check --> clip --> stage 1 --> stage 2 --> output reg --> out_
                                                    |            |
                                                 3 tables     3 tables
                                                 2 delay      2 delay
                                                   lines        lines

   cap_in_ --> reg --> reg --> reg --> cap_out_

Each cancellation stage contains, per lane, a peak detector, a one-cycle generator allocator, a peak error unit,
three pulse generators, a generator sum, a delay line, a subtractor and a regrowth check. The three pulse-table
copies of a stage are shared by the two lanes: copy g serves generator g of lane 0 on its port 0 and generator g of
lane 1 on its port 1.

The size parameter ``GENERATORS`` (G, generators per lane and stage) is 3. The RTL accepts 1 to 4. G = 3 gives the
ten SRAMs of the requirements: four delay lines and six pulse tables.

Sample format
-------------

A lane's 32-bit word holds I in bits 31..16 and Q in bits 15..0, each a 16-bit two's complement integer. Lane L
occupies bits 32L+31..32L of ``in_data`` and ``out_data``. The phase bit of a lane names the antenna within the lane,
so antenna number a = 2L + phase.

Thresholds are magnitudes in the same LSB as I and Q (16-bit unsigned). Every comparison is made on squared
magnitudes, ``m = I*I + Q*Q`` (32-bit unsigned, at most 2^31), against ``T*T`` (32-bit unsigned).

Timing convention
-----------------

Every figure below counts ``core_clk`` rising edges. A sample of lane L is *captured* at edge n when it is on
``in_data`` in the cycle that ends at edge n. The position of a register is the edge, relative to n, at which it
holds sample n.

A register value is *sampled at edge e* when the data path uses the value that the register holds just before
edge e. A register written at edge w is therefore seen by uses sampled at edge w+1 and later.

.. list-table:: Sample positions (relative to the capture edge n)
   :header-rows: 1

   * - position
     - register
   * - n
     - input register at the west pins
   * - n+1
     - phase check
   * - n+14
     - clip output, stage 1 input
   * - n+298
     - stage 1 output, stage 2 input
   * - n+582
     - stage 2 output
   * - n+583
     - output register at the east pins

A sample captured at edge n is on ``out_data`` in the cycle that starts at edge n+583. Counted as cycles between
the cycle in which a sample is on ``in_data`` and the cycle in which its result is on ``out_data``, the latency is
584 cycles, within the 600 of the requirements. The capture bus is on ``cap_out_`` three cycles after it was on
``cap_in_``.

Input register and phase check
------------------------------

The input register holds ``in_data``, ``in_valid`` and ``in_phase`` of both lanes. At n+1 each lane checks the
phase:

- In the first cycle after the core domain leaves reset, the lane takes the phase as it comes.
- In every later cycle the expected phase is the inverse of the previous cycle's phase, valid or not.
- A cycle whose phase differs from the expected one is a phase error. Its sample is zeroed and its valid cleared,
  the lane's phase error counter counts it and the lane's sticky phase error bit is set, both at edge n+1. The
  antenna sequence restarts from that cycle's phase, so the next expected phase is its inverse.
- A cycle with ``in_valid`` low has its sample zeroed here, whatever ``in_data`` holds.

From the phase check on, every sample travels with its valid and phase bits. A sample whose valid bit is low is
treated as zero everywhere: its squared magnitude is 0, no detector qualifies it, and every stage output and
``out_data`` are zero while the valid bit is low. ``out_phase`` is zero while ``out_valid`` is low.

Reciprocal square root
----------------------

The clip and both peak error units need ``1/|x| = 1/sqrt(m)``. It is computed from a table in logic, the same in every
unit. For m >= 1:

- z is the number of leading zeros of m as a 32-bit word, and s = z rounded down to an even number (0 to 30).
- The normalized word is ``mn = (m << s) mod 2**32``. Its index ``idx = mn >> 24`` lies in 64..255.
- ``R = ROM[idx]`` with ``ROM[i] = isqrt(2**38 // (i + 1))``, a 16-bit value between 32768 (i = 255) and 65029
  (i = 64).
- Then ``R * 2**(s/2 - 31)`` approximates 1/sqrt(m) from below. The table takes the upper end of each index
  interval, so the estimate is never larger than the true value and at most 0.78% below it.

A product ``T * R`` with a 16-bit threshold T therefore gives ``floor(2**16 * T / sqrt(m))`` (within the table's
error) as ``(T * R) >> (15 - s/2)``.

Clip
----

The clip takes the phase-checked sample x at n+1 and gives its output at n+14. It samples ``CLIP_EN`` and
``CLIP_THRESHOLD`` (Tc) once, at edge n+2, and uses those values for every step of that sample.

- ``m_pre = xI*xI + xQ*xQ`` (0 for an invalid sample).
- If ``CLIP_EN`` is set and ``m_pre > Tc*Tc``, the sample is scaled by the gain
  ``g = (Tc * R) >> (15 - s/2)``, with R and s from m_pre. g is below 65536 because the table never overestimates.
  Each of I and Q becomes ``(x * g + 2**15) >> 16`` (arithmetic shift, so rounding is half up). The result always
  fits 16 bits, so no saturation is needed.
- Otherwise the sample passes unchanged.

The clip output carries ``m_pre`` to stage 1 alongside the clipped sample.

Cancellation stage
------------------

The two stages are the same unit, with their own registers. Positions here are relative to s0, the edge at which the
stage input register holds sample n (s0 = n+14 for stage 1, n+298 for stage 2). The stage output for sample n is at
s0+284.

Peak detection
~~~~~~~~~~~~~~

The stage samples its threshold T and gain G once for sample n, at edge s0+1, and uses them for the detection and the
peak error of that sample. With ``m`` the squared magnitude of the stage input sample (0 when invalid) and
``m_local`` the value used for the local maximum, sample n of a lane is a peak when all of these hold:

- its valid bit is set;
- ``m[n] > T*T``;
- ``m_local[n] > m_local[n-2]`` and ``m_local[n] >= m_local[n+2]``, where n-2 and n+2 are the samples of the same
  lane two cycles before and after (the neighbouring samples of the same antenna while the phase alternates).

For stage 2, ``m_local`` is m. For stage 1 it is ``m_pre`` from the clip, because a clipped run is flat and would give
several false local maxima (design review DR-1). The threshold comparison always uses the clipped sample's own m, so
a sample that the clip has brought under stage 1's threshold is never cancelled, whatever its magnitude before the
clip.

The strict comparison on the left and the non-strict one on the right give exactly one peak on a plateau of two equal
samples.

Generator allocation
~~~~~~~~~~~~~~~~~~~~

Each lane of a stage owns G generators, and each generator has one slot for each antenna of the lane. A slot is
bound to the cycle parity on which it reads its taps, which is its antenna's parity while the phase alternates. After
a phase break the running slots keep their parity, so a pulse in flight keeps meeting samples two cycles apart. The allocation
edge of sample n is A = s0+8. At A the allocator samples the stage enable (``STAGEs_EN``), and for a peak of antenna
a (the sample's phase):

- if the stage is enabled and a slot of antenna a (of the sample's cycle parity) is free, the free slot of the lowest generator number is taken and
  the lane's allocation counter counts one;
- if the stage is enabled and every slot of antenna a is busy, the peak is dropped and the lane's drop counter counts
  one;
- if the stage is disabled, nothing happens.

A slot taken at edge A is busy for the allocations at edges A+1 to A+511 and free again at A+512. A peak of the same
antenna 256 samples later can therefore use it again. Qualification, pick and busy update happen in one cycle, so
that the next peak of the antenna sees the result.

Peak error
~~~~~~~~~~

For a peak x (the stage input sample) with squared magnitude m, the error is

.. code-block:: text

   T'  = T - 3 if T >= 3, else 0
   f   = (T' * R) >> (15 - s/2)          R, s from m; f < 65536
   q   = 65536 - f                       17 bits
   k   = (q * G) >> 15                   G is Q1.15 unsigned, 0x8000 = 1.0
   eI  = sat16((xI * k + 2**15) >> 16)   and eQ alike

so that ``x - e`` has the magnitude T' when G is 1.0, apart from the table's error, which always makes the error
larger. From T = 3 on, T' keeps a margin of three LSB below T, and below that T' is 0. The pulse's main tap is 0x7FFF
rather than 1.0, and the generator output and the subtraction each round, which together can raise the magnitude of
the result by up to 2.12 LSB (one LSB of rounding in each component once both error components exceed 16384). The
model showed two LSB to be enough for every peak up to three times its threshold, and three for every input, so an
isolated cancelled peak leaves at or below T (design review DR-2). This holds for every T from 2 on, because with T' =
0 each component keeps at most one LSB (m <= 2). For T of 0 or 1 each component can keep that LSB, of either sign,
and the regrowth check counts every sample that it leaves above T: at T = 0 any sample with a kept LSB, at T = 1 only
one that keeps an LSB in both components (m = 2). ``sat16`` limits to -32768..32767.

Pulse generators
~~~~~~~~~~~~~~~~

A slot taken for the peak at sample n reads the 256 taps of the stage's pulse table in order, tap k meeting the
stage input sample n - 256 + 2k of the same lane, which is sample n - 128 + k of the same antenna. The main tap is
therefore tap 128. Each tap is a complex Q1.15 value h (hI in bits 31..16 and hQ in bits 15..0 of the table word),
and the slot's contribution is

.. code-block:: text

   cI = hI*eI - hQ*eQ          cQ = hI*eQ + hQ*eI
   contribution = sat16((c + 2**14) >> 15)        for each of I and Q

Generators run open-loop. Once started, a slot goes through all 256 taps, whatever the enable, threshold or gain
do later. Each generator's output is masked by its own delayed busy bit at the generator sum, so an idle or gated
generator adds exactly zero (design review DR-8).

Subtraction
~~~~~~~~~~~

For each stage input sample y of a lane, delayed to meet the generators, the stage output is
``sat16(y - S)`` for each of I and Q, where S is the sum of the contributions of every slot that meets y. The output
is zero, with its valid bit low, when y's valid bit is low.

Regrowth check
~~~~~~~~~~~~~~

The stage output sample at edge o (o = s0+284) is checked against the stage threshold sampled at edge o+1. If it is
valid and its squared magnitude is above T*T, the regrowth counter of its antenna counts one at edge o+6.

Idle status and pulse-table access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage is idle at edge e when no allocation of that stage happened at any edge from e-527 to e-1 (and at reset).
This covers the generators' last table reads, which end well before A+528.

Pulse-table accesses from the register port take effect only while the stage is disabled and idle, so they never
meet a generator read. The interface notes give the rules.

Delay lines
~~~~~~~~~~~

Each lane of a stage has a 512x32 SRAM used as a circular delay line. It is written on port 0 and read on port 1 in
every cycle, at a fixed distance of 279 words, so that the stage latency is exactly 284 cycles. The SRAM holds
only I and Q; the valid and phase bits travel in flip-flops beside it. Delay lines are not cleared by reset, which is
why every output is qualified by its delayed valid bit (design review DR-6).

Capture pipe
------------

The 130-bit capture bus (``cap_in_data``, ``cap_in_valid``, ``cap_in_frame``) passes through three registers on
``core_clk``, placed near the south edge, at mid height and near the north edge. ``cap_out_`` in the cycle that
starts at edge n+2 holds what ``cap_in_`` held in the cycle that ended at edge n. The valid and frame bits are reset
with the core domain, the data bits are not.

Pipelining
----------

At the slow corner (ss, 1.60 V, 100 C) a full adder takes about 1.2 ns, and the period is 9.30 ns less 0.28 ns of
uncertainty and the 5% derates. Multipliers and squarers are therefore pipelined by hand in the RTL, with a 16x16
product over two or three registers and a complex product over four, and synthesis does no retiming.

Every read of a pulse table or delay line goes straight into a register at the macro's pins, since the sky130
macros give read data after the falling edge and leave half a cycle. Each generator's table read has one more
register hop before its multiplier, so the multipliers can be placed where the floorplan has room.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - count
     - sky130 macro
     - port use
   * - delay line
     - 4 (lane x stage)
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683 x 417 um
     - port 0 write, port 1 read
   * - pulse table
     - 2G = 6
     - sky130_sram_1kbyte_1rw1r_32x256_8, 480 x 398 um
     - port 0: lane 0 generator and table access; port 1: lane 1 generator

Both ports of every macro are clocked by ``core_clk``. The mapping to the IHP reference macros is in the kit mapping
notes. The SRAM Liberty is typical only, so every SRAM timing figure is an estimate.

SRAM inputs
~~~~~~~~~~~

The SRAM views limit the address and mask inputs to 0.04 ns, which no cell of the kit meets, and leave the data and
enable inputs at their 0.5 ns default. Their timing tables end at 0.04 ns, so every figure above that is
extrapolated. We hold every SRAM input but the clocks to what a driver beside the pins gives at the slow corner. A
pin's 6.9 fF and up to about 40 um of wire make 15 fF, into which the kit's double-strength cells give 0.13 to
0.16 ns at the slow corner (buf_2 0.13 ns, dfxtp_2 0.15 ns, mux2_2 0.16 ns) and the single-strength ones 0.23 to
0.24 ns. The limit is 0.20 ns, so a single-strength driver or a longer wire is repaired. It stands in the flow's
run-time copy of the views, since an SDC can limit the transition of ports, clocks and the whole design only.

Each pulse table's port 0 address comes through the table-access multiplexer, which selects the register port's
address during a table access. The multiplexer and the generator's address register behind it are placed in a
region of rows beside the port 0 address pins, so a register and a short wire drive those pins as they do on
port 1. The port 0 enables stay with the register file's select, which reaches all six tables.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - what it clocks
   * - core_clk
     - 9.3006 ns (107.52 MHz)
     - everything but the register port's handshake side
   * - reg_clk
     - 20 ns (50 MHz), asynchronous to core_clk
     - the register port's handshake side

A scan test holds ``test_mode`` high, which bypasses the reset synchronizers, and runs both clocks at 25 MHz.
``scan_en`` is high while the chains shift and low at each capture edge. Every flip-flop is in one of nine scan
chains. Chains 0 to 7 hold the ``core_clk`` flip-flops and chain 8 the ``reg_clk`` ones. No chain mixes the clocks
or ends on a synchronizer's first stage. The ``shift`` mode of the constraints covers the whole scan test: it holds
only ``test_mode``, times each change of ``scan_en`` against every scan enable and clock-gate test enable, and times
the functional paths of a capture edge at the shift period.

Clock gates (a kit cell behind a wrapper, with its test enable on ``scan_en``) stop the generators while their slots
are free, the counters while nothing counts and the register file between writes.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the west edge beside the west pulse table and reaches 21,889 sinks (registers, the 31 clock
gates and the 20 SRAM clock pins) spread over the whole core. The tree builder carries it from the pin to the middle
of the sinks and distributes it by a balanced binary tree to about 1,100 leaf buffers, most of which drive 20 to 28
registers. The SRAM clock pins are sinks of the same tree and are balanced against the registers, so that every read register at
their pins sees the clock with the macro. The clock gates stay where placement puts them, beside the enable logic,
and their branches are balanced against the free ones. Copies of the gates among their registers made the tree
longer in every trial (run 009). The upper levels route on met3 and met4.

The slew aim sets the tree's depth. Sign-off allows 150 ps at the register clock pins at the typical corner. The slow
corner gives 1.6 times the typical slew on this tree and routing adds about a quarter, so the tree is built to
0.17 ns at the slow corner, which gives about 0.115 ns at the typical corner once routed (0.114 ns in the flow and
0.122 ns at sign-off in run 010). A stage of the tree costs
0.25 to 0.35 ns at the slow corner, and the farthest sinks need about 17 stages.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - basis
   * - register clock pin slew, typical corner
     - at most 0.150 ns
     - sign-off's limit
   * - levels from the port to the deepest sink
     - 17
     - binary tree over about 1,100 leaf buffers, plus the trunk
   * - insertion delay, slow / typical / fast corner
     - at most 5.7 / 3.2 / 2.1 ns
     - 17 stages of 0.30 / 0.17 / 0.11 ns, plus wire
   * - skew at the registers, slow / typical / fast corner
     - at most 0.45 / 0.30 / 0.20 ns
     - the tree builder's 0.15 ns and what routing adds (0.3 ns at the slow corner in runs 007 and 009), scaled by
       the stage delays
   * - registers at the ports, against their mean arrival
     - within 300 ps, or 500 ps where an SRAM is on the path
     - sign-off's clocks check
   * - clock buffers
     - about 1,600
     - one leaf buffer per 20 to 28 registers
   * - reg_clk insertion, slow corner
     - at most 2.0 ns
     - 83 sinks, five levels from the port
   * - clock power on the workload, typical corner
     - at most 50 mW
     - the tree of run 007 gave 49.5 mW with 3,698 buffers; the register clock pins, which this tree keeps, take
       most of it

The measured figures of the release run stand in the README. Insertion at the slow corner is 57% of the period, so
the 5% OCV acts on the uncommon branches, and hold repair pays for the skew. A shorter tree would need the stage
count cut, which the tree builder did not reach here.

Floorplan
---------

The block is implemented flat as one level. The outline is a 3:2 rectangle whose row area gives 56% utilization at
the first synthesis. Data flows west to east, stage 1 in the west half and stage 2 in the east half.

- South row, in R0, west to east: the lane 0 delay line of stage 1, stage 1 table copy 0, stage 2 table copy 0, the
  lane 0 delay line of stage 2. Port 0 faces a south band of cells, port 1 the centre.
- North row, in MX, the same order for lane 1 and table copies 1.
- Table copy 2 of stage 1 on the west side and of stage 2 on the east side, between the rows.
- Channels of about 40 um between the macros of a row for the address pins at their ends, and one of about 80 um
  near the middle of each row for the capture bus, whose three registers sit near the south edge, at mid height and
  near the north edge.
- ``in_`` pins on the west edge, ``out_`` pins on the east edge, the register port at the north edge's west end and
  the test pins at the south edge's west end.

Power comes in on met5 straps across the whole block, fed at their west and east ends, with met4 straps over the
cells and met1 rails. Signals route on met1 to met4.

Cell count
~~~~~~~~~~

The requirements planned about 86,000 cells and ten SRAMs as placed. The ten SRAMs fix G at 3, since only G = 3
gives four delay lines and six pulse tables, and the function is neither padded nor cut to meet a cell figure. The
planned figure is therefore what G = 3 gives, about 89,000 cells at synthesis and about 102,000 placed.

.. list-table::
   :header-rows: 1

   * - count
     - cells
     - run
   * - planned by the requirements, as placed
     - about 86,000
     -
   * - first synthesis (commit a5ede68)
     - 90,338
     - 001
   * - synthesis at the RTL freeze (commit 3aea069), without the ten SRAMs
     - 89,081
     - 007
   * - placed and routed (commit 7f8fd71, rebuilt unchanged at b26ecdf)
     - 102,872
     - 007, 008
   * - placed and routed, release 1.0 (commit 5e9f555)
     - 101,744 (101,615 without antenna diodes)
     - 010, 011
   * - release 1.1, the ECO on release 1.0 (synthesis of the patched RTL 89,073)
     - 101,929 (101,800 without antenna diodes)
     - 012

The placed count is sign-off's: it leaves out taps, fill and the SRAMs, and includes the clock trees (1,580 buffers
in release 1.0), the cells of timing and hold repair, tie cells and the 129 antenna diodes. The target check
(``scripts/check_targets.py``) also leaves out the diodes, so it prints 101,615 for release 1.0. Run 010's record
splits the growth by step, and run 012's record reconciles both counts with the DEF. G would go lower only if a count exceeded what one
sign-off run can hold. The cell ceiling of the locked limits (172,000, twice the planned 86,000) is unaffected by
the correction, and the placed count is 59% of it.

Sizes
~~~~~

The outline follows from the synthesized netlist of commit 3aea069, the RTL freeze, as the floorplan stage computes
it. It is pinned in the flow's settings from then on.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - how it is derived
   * - standard cells after scan swap
     - 1,154,253 um2
     - synthesis, flops swapped for their scan twins
   * - with taps
     - 1,189,884 um2
     - taps take 1.64% of the rows at a 14 um spacing
   * - rows needed
     - 2,123,462 um2 (2,121,811 um2 in whole rows)
     - cells and taps at 56% utilization
   * - macros with 10 um halos
     - 2,479,674 um2
     - four 683.1 x 416.5 um and six 479.8 x 397.5 um macros
   * - ring width
     - at least 2,565.8 um
     - 2 x 683 + 2 x 480 + 4 x 40 + 80 um with halos and channels
   * - core
     - 2,627.98 x 1,754.40 um (4,610,528 um2)
     - rows plus macros, 3:2, widened to the ring
   * - die
     - 2,639.02 x 1,765.28 um (4,658,609 um2)
     - core plus 12 sites and 2 rows on each side

The bands outside the macro rows are 60 um high, the address channels 40 um and the capture channel 80 um wide. The
macros' 10 um halos keep cells off their pins' edges.

Region budget
~~~~~~~~~~~~~

The rows of the floorplan fall into fifteen regions: the south and north bands outside the macro rows, the west and
east sides that hold the side tables, the centre inside the ring, and in each macro row the west end, the two
address channels, the capture channel and the east end. No region may start above about 60% at the first placement
(global placement after the scan swap, before any repair), because repair, the clock tree and hold buffers later
add cells to the same rows, which must still route on met1 to met4. The layout settings hold the limit as
``region_limit``.

The table gives each region's row area, the area of the cells and taps whose centre lies in it, and their ratio.
The unit columns give each unit's cells as a share of the region's rows, in percentage points, so that they add up
to the region's utilization:

- clip is the clip stage of both lanes.
- stage 1 and stage 2 are the two cancellation stages, each with both lanes and its table logic.
- registers are the register port and the register file.
- other is the capture pipe, the input and output registers, the reset synchronizers and the cells at the top level.
- taps are the tap cells.

The regions report comes from ``make regions``, and ``scripts/region_table.py`` rewrites the table below from it.

.. region budget table: generated by scripts/region_table.py from the first placement's regions report

The table shows the first placement of run 010 (commit 39295a7), at 56.1% in total. The centre (60.7%) and the south
end west (61.5%) start above the limit of 60%.

.. table::

   ==================  ==========  ===========  ===============  ====  =======  =======  =========  =====  ====
   region              rows (um2)  cells (um2)  utilization (%)  clip  stage 1  stage 2  registers  other  taps
   ==================  ==========  ===========  ===============  ====  =======  =======  =========  =====  ====
   south band          122,217     70,051       57.3             8.8   24.7     20.9     0.0        1.0    1.9
   north band          138,137     78,484       56.8             5.4   23.6     23.6     1.1        1.2    1.8
   west side           210,764     123,038      58.4             47.8  7.8      0.0      0.0        1.1    1.7
   east side           211,505     122,609      58.0             0.0   0.0      55.3     0.0        1.0    1.7
   centre              1,254,404   760,831      60.7             0.6   32.4     23.4     2.0        0.6    1.7
   south end west      16,670      10,255       61.5             47.3  6.0      0.0      0.0        7.1    1.1
   south channel west  12,486      200          1.6              0.0   0.1      0.0      0.0        0.0    1.5
   south capture       33,594      510          1.5              0.0   0.0      0.0      0.0        0.1    1.4
   south channel east  12,486      283          2.3              0.0   0.0      0.7      0.0        0.0    1.6
   south end east      17,053      9,557        56.0             0.0   0.0      54.9     0.0        0.0    1.1
   north end west      16,670      9,346        56.1             49.5  2.3      0.0      0.0        3.1    1.1
   north channel west  12,537      193          1.5              0.0   0.0      0.0      0.0        0.0    1.5
   north capture       33,697      493          1.5              0.0   0.0      0.0      0.0        0.0    1.4
   north channel east  12,537      246          2.0              0.0   0.0      0.4      0.0        0.0    1.6
   north end east      17,053      3,806        22.3             0.0   0.0      21.2     0.0        0.0    1.1
   total               2,121,811   1,189,902    56.1             6.7   23.0     22.7     1.2        0.8    1.7
   ==================  ==========  ===========  ===============  ====  =======  =======  =========  =====  ====

.. end of region budget table

Release 1.1 ECO
---------------

Release 1.1 adds the regrowth bits 6 and 7 of ``STATUS`` (interface notes, register map) as an ECO on the routed
database of release 1.0, which stays as it is and still builds and signs off as ``cfr``. The RTL, model and testbench
changes are patches in ``eco/``, which make applies to a copy in the build folder. The copy is synthesized with the
same script, and ``make eco1-layout`` runs the ECO stage (``flow/cfr/eco1.tcl``) in its own build folder.

Two flops are new and two change their next state: the flags ``stage1_regrowth_flag`` and ``stage2_regrowth_flag`` of
the register file, on the ungated ``core_clk`` beside the other sticky bits, and ``read_data`` bits 6 and 7, which
return them. No clock gate enable changes. The stage works as follows:

- The fan-in cones of the four registers are traced in the new netlist back to registers, macros and ports, whose
  names match the layout's (``scripts/eco_cones.py``). The cones hold 154 cells, since the decode of the address and
  the counter multiplexer of bits 6 and 7 come with them.
- A cone input that the layout has buffered is joined at the buffer of its tree nearest to the register file, so
  that the new loads neither slow its driver nor cross the die. The register port's holding registers sit 1.5 mm
  away at the north-west corner.
- The new flops take their scan twins and the clock, reset and scan enable nets of ``table1_error``. The start cone
  of each changed register is swept from its old D net back to registers, and what drove only it goes.
- Every start cell is locked. Fill is removed, and each new cell is placed at the mean place of the cells that it
  connects to, held to 80 um around the register file's sticky flops, and legalized into the free sites there.
- Each new flop goes into its own chain, one of the three 2,733-flop chains on ``core_clk``, ahead of the chain's
  flop nearest to it, so that the chains stay within one flop of each other (design review DR-13).
- Every net on a new cell or on a pin that changed loses its wires and is routed again with the router's
  incremental global routing and detailed routing. Antenna repair and up to three timing rounds follow, at the
  margins of the release's own ECO stage (0.05 ns of setup and hold, 10% of slew and load), with start cells held,
  so that repair buffers and sizes only new cells. Fill is placed again at the end.
- The stage writes every removed, resized or moved start cell, and ``scripts/frozen_table.py`` turns that list into
  the frozen table of sign-off (design review DR-12). The table's start is release 1.0's routed DEF, which the ECO
  never writes (DR-14).

The base has no spare cells, so this is an all-layer ECO. Its own targets are sign-off goals in
``signoff/cfr_eco1.toml``, set from this plan before the first run: at most 250 cells added (the cones and flops,
and about 90 for repair), 200 removed, 10 resized, none moved, and 1,000 nets routed again (about 300 nets gain or
lose a pin, and the router may rip up their neighbours).

Release 1.2 second layout
-------------------------

Release 1.2 lays release 1.1's netlist out again, with the clock distribution planned from the floorplan and with
power given back. The function, the RTL (release 1.0's with the release 1.1 patch) and the IHP reference
(``cfr_ihp_eco1``) are release 1.1's. The stages that do not change run release 1.0's scripts with release 1.2's
settings (``flow/cfr_r12/``), in ``build/cfr_r12``, and sign-off is ``signoff/cfr_r12.toml``. Releases 1.0 and 1.1
build from their own scripts as before.

The block replaces release 1.1 at the chip. The floorplan stage is release 1.0's, so the outline, the signal pins,
the met5 supply pins and the macros' places are release 1.1's, and ``make r12-compare-lef`` holds the abstract to
release 1.1's but for its obstructions. Sign-off's frozen check holds the ports, pins, pin order and outline to
release 1.1's final DEF. The timing views change: the chip's clock tree must be balanced to release 1.2's
(integration notes, design review DR-15).

Power before any change
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes 312.8 mW on the workload at the typical corner (sign-off's power check, split by
``scripts/power_split.py``). Like every power figure of releases 1.1 to 1.4, it is taken over the whole run, in
which both stages run only in the last 2,134 of the workload's 15,000 cycles (Release 1.5 gives both spans):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
     - what sets it
   * - registers
     - 21,954
     - 100.9
     - the clock pins of the scan flops, 0.040 pJ a cycle each whatever their size or clock slew
   * - macros
     - 10
     - 116.7
     - 68.0 mW that the limits add for the SRAMs, and 48.7 mW of their Liberty power
   * - clock network
     - 1,612
     - 44.1
     - 1,088 leaf buffers (31.0 mW, of which the flops' clock pins take about 14 mW), 492 buffers above them
       (13.0 mW), 31 gates (0.1 mW)
   * - combinational
     - 78,234
     - 51.1
     - the logic's nets; the placer's 7,514 rebuffering cells drive nets that take 12.3 mW, hold cells 1.1 mW

The largest switching nets are the clock tree's (0.05 to 0.10 mW each, ``clkbuf_16`` at the upper levels). Off the
clock, the largest are the nets of the placer's rebuffering cells (up to 0.04 mW). Registers and macros (217.6 mW)
do not change with the layout, so 300 mW leaves 82.4 mW for the clock and the logic, which take 95.2 mW. The plan
takes the 12.8 mW from the clock tree (6 mW, to the 38 mW target), placement and repair that give spare slack back
instead of buffering and upsizing (4 mW), a downsizing step on the routed layout (2 mW) and fewer hold cells.

Clock budget
~~~~~~~~~~~~

The ``core_clk`` pin sits on the west edge at y 875.5 um, facing the west pulse table (480 x 398 um at x 55.7,
y 680.0 um with a 10 um halo), which blocks met1 to met4. The corridor south of it, between the halo and the south
macro row, runs from y 486.4 to 670.0 um and holds the ``in_`` pins below the table. The trunk leaves the pin on
the west edge, goes down 300 um to a ``clkbuf_16`` in the middle of the corridor at x 11 um, east 1,305 um along
the corridor on met3 and up 300 um on met4 to a second ``clkbuf_16`` at the core's middle, about 1,900 um of wire
against 1,320 um in a straight line. The plan allowed 12 levels at about 0.31 ns, release 1.0's mean, which gives
3.7 ns. Measured on the routed trunk at the slow corner, the two trunk stages take 0.44 and 0.79 ns behind the port's
0.11 ns (1.3 ns in all), since each drives 0.2 to 0.3 pF of trunk and the second sees a 0.3 ns slew. That leaves
2.5 ns for about ten levels below the middle, 0.25 ns a level, under what the tree builder's stages take there (0.33
to 0.58 ns). Skew at the registers and the gated branches do not depend on the insertion and keep their targets.

Clock distribution of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` runs as follows (``flow/cfr_r12/floorplan.tcl`` and ``cts.tcl``):

- The floorplan stage places the trunk's two ``clkbuf_16`` as fixed cells, with 4 um of soft blockage round each,
  gives the port's net and the trunk net a rule of double width and double spacing on met3 and met4, holds both
  nets to met3 and met4, and writes the planned path for the floorplan check.
- The clock tree stage moves each of the 31 clock gates (behind their wrapper) to the centre of the registers that
  it gates, holds the trunk's cells and nets, and runs the tree builder once below the trunk, through the gates,
  with the SRAM clock pins as sinks beside their registers. ``reg_clk`` gets its own small tree in the same run.
- A scripted step then compares, at the slow corner without derates, the mean arrival of each gated branch with
  the free registers of its region, for ten regions of the floorplan: the west table side, stage 1, a centre column
  of 440 um round the middle, stage 2 and the east table side, each split at the core's middle into a south half
  (lane 0) and a north half (lane 1). A branch more than 0.06 ns early gets a delay buffer in front of its gate, and
  one more than 0.06 ns late takes its clock one level further up. The step stops when no branch moves, at most
  after eight rounds.

The plan's taps at the centres of the regions, with a region tree below each, were built and measured four ways
(run 014). With the regions' registers spread as the placement leaves them, the region trees took 5 to 13 levels,
and balancing them and their gated branches through the taps took insertion past release 1.1's (5.2 to 6.6 ns at
the slow corner). The tree builder's own tree below the held trunk balanced the gated branches within 0.07 ns
before the scripted step, and was kept.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The clock targets are measured by ``scripts/clock_figures.tcl`` on the final layout, without derates but for the
offset, and held by ``make r12-clock`` (``scripts/clock.mk``). A target that the layout misses stands in
``signoff/own_pending`` with its figure and reason, and the check prints it without failing; any other miss fails
``make signoff``. Release 1.1's figures by the same script, and run 016's, are in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - basis
   * - levels from the ``core_clk`` pin to the deepest sink
     - at most 12 (16; 13, listed)
     - two trunk stages and about ten below the middle
   * - insertion at the slow corner
     - at most 3.8 ns (5.354; 5.796, listed)
     - 12 stages of about 0.31 ns
   * - skew at the registers, slow corner
     - at most 0.35 ns (0.416; 0.306)
     - the tree builder's 0.15 ns bound and what routing adds
   * - each gated branch against the free registers of its region, slow and fast corner
     - within 0.10 ns (up to 0.195; up to 0.089)
     - the scripted balancing step's 0.06 ns and what routing adds
   * - derated clock offset between gated and free registers, setup at ss and hold at ff
     - at most 0.35 ns (0.724 and 0.258; 0.640, listed, and 0.239)
     - 5% of about 3.5 ns on the uncommon branches
   * - slew at register clock pins
     - at most 0.150 ns at the typical and fast corners, 0.21 ns at the slow one (0.114 and 0.181; 0.128 and 0.206)
     - sign-off's limit, and the tree's aim of 0.20 ns with 5% for what routing adds
   * - slew at every other clock tree pin, every corner and mode
     - at most 1.5 ns (0.449; 0.666)
     - the cells' limit
   * - clock power on the workload, typical corner
     - at most 38 mW (44.1; 38.8, listed)
     - the plan's 6 mW from the clock
   * - power on the workload and setup slack
     - at most 300 mW with at least +0.30 ns (whole run: 312.8 and +0.332; 306.1, listed, and +0.377)
     - sign-off goals of ``cfr_r12``

Release 1.3 spare cells
-----------------------

Release 1.3 is release 1.2's layout made again with spare cells designed in, so that a later logic fix can be made
in the metal and via layers alone. Release 1.1 needed every mask for 227 added cells. The function, the RTL and the
IHP reference (``cfr_ihp_eco1``) stay release 1.1's. The stages that do not change run release 1.0's or 1.2's
scripts with release 1.3's settings (``flow/cfr_r13/``), in ``build/cfr_r13``, and sign-off is
``signoff/cfr_r13.toml``. Releases 1.0 to 1.2 build from their own scripts as before. The metal-only change itself
is a later release; this one builds the base, and its spare plan follows general rules and the design's own data,
not a known change.

The block replaces release 1.2 at the chip. Outline, signal pins and met5 supply pins are release 1.2's,
``make r13-compare-lef`` holds the abstract to release 1.2's but for its obstructions, and sign-off's frozen check
holds the ports, pins, pin order and outline to release 1.2's final DEF.

Spare groups
~~~~~~~~~~~~

A group is 18 cells in three adjacent rows. Its mix comes from the cell kinds that release 1.1's ECO added and the
commonest logic kinds of the netlist:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``nand2_1``, ``nor2_1`` (``nand2_2``, ``nor2_2`` in a critical group), ``inv_2``
     - 2 each
   * - ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, ``buf_4``, ``inv_4``
     - 1 each
   * - ``sdfrtp_1``, the design's register kind after the scan swap
     - 1
   * - ``conb_1`` tie cells
     - 3

Every input is tied, so that a change reconnects pins in metal alone: 30 pins low and the flop's ``RESET_B`` high.
The first two tie cells take 11 low pins each, the third the other 8 and ``RESET_B``. Each tie cell keeps a free
site on either side, since a ``conb_1`` that abuts some cells breaks npc.2. Outputs stay unconnected. The flop's
clock pin is a sink of ``core_clk`` below the trunk, so the tree builder hangs it on its nearest ungated leaf and a
change that uses it needs no new clock wire. Its data and scan inputs are tied low, and it stays out of the scan
chains. Every spare cell is fixed and held from repair, resizing, buffer removal, the recovery stage and the ECO
rounds; taps and fillers go round them.

A metal-only change can thus add small logic (two-input gates, and-or-invert, xor and mux functions, inverters and
buffers up to ``buf_4``) and one register a group on ``core_clk``, near where the logic stands. It cannot add a
stronger driver than ``buf_4`` or ``inv_4``, a register in the ``reg_clk`` domain unless a spare flop's clock pin is
moved to a ``reg_clk`` net in metal (that tree runs only over the register port's corner), a register on a scan
chain without a new chain order for the test program, or more logic in one place than the groups within reach hold.

Reach
~~~~~

A fix reconnects a spare gate into a path, which adds the original driver's delay into the extra wire and the
spare's input, the wire, and the spare's own delay. ``make r13-spare-reach`` times this at the slow corner with
sign-off's 5% derates, on release 1.2's routed layout (``scripts/spare_reach.tcl`` and ``.py``): the driver is the
netlist's commonest (``fa_1``, 20,984 nets) with its typical net, the wire takes 0.207 fF and 0.525 ohm a micron from
the layout's own extraction, and the spare drives 22 fF.

.. list-table::
   :header-rows: 1

   * - distance (um)
     - 0
     - 40
     - 100
     - 150
     - 200
     - 400
   * - fix with ``nand2_1`` (ns)
     - 0.411
     - 0.532
     - 0.703
     - 0.835
     - 0.948
     - 1.385
   * - fix with ``nand2_2`` (ns)
     - 0.344
     - 0.452
     - 0.623
     - 0.748
     - 0.861
     - 1.281

An area's reach is the largest distance whose fix fits in the 5th percentile of its cells' worst setup slack on
release 1.2's layout, less 0.028 ns, the most that sign-off reads below the flow (95th percentile over the register
data pins). The spare groups were placed by the reach at sign-off's own setup limit of 0 ns. A metal-only change is
held to the locked goal of +0.30 ns, however, as every layout is, and at that goal the reaches fall to 60 to 133
um and the generator sum logic has none (run 017, both columns below). A change on these spares is therefore timed
on the routed layout before it is made (Release 1.4). Distances count along x plus y, as wires run.

.. list-table::
   :header-rows: 1

   * - area
     - cells
     - 5th percentile of slack (ns)
     - reach at sign-off's limit (um)
     - reach at the +0.30 ns goal (um)
   * - south band
     - 4,450
     - 0.962
     - 194
     - 76
   * - north band
     - 5,468
     - 0.996
     - 209
     - 88
   * - channels (between macros and at the row ends)
     - 3,071
     - 0.994
     - 208
     - 87
   * - side gaps
     - 757
     - 0.990
     - 206
     - 86
   * - centre
     - 83,011
     - 0.915
     - 173
     - 60
   * - one-cycle allocation logic of each stage and lane
     - 531
     - 1.126
     - 266 with ``nand2_1``
     - 133 with ``nand2_1``
   * - generator busy-to-sum logic
     - 1,878
     - 0.569
     - 71 with ``nand2_2``, 43 with ``nand2_1``
     - none
   * - register file
     - 2,602
     - 1.031
     - 224 with ``nand2_1``
     - 100 with ``nand2_1``

The named logic is each set of registers (``u_allocator``, ``u_sum``, ``u_registers.u_file``) with the
combinational cells of its one-cycle fan-in. The allocation logic and the register file reach further than the
lattice leaves any cell from a group (145 um, and 10 um for a group's spread), so the lattice serves them. The
generator sum logic reaches 71 um only with the stronger gates, so it gets groups of its own.

Placement
~~~~~~~~~

The spare stage finds the row areas from the macros before global placement: the two bands between the macro
rows and the die edges, the channels of each macro row (between macros and between a row's end macro and the core
edge), the side gaps between the side tables and the core edge, and the centre between the rows. Groups stand at the
plan's 145 um pitch, or closer where an area's reach needs it:

- a line along the middle of each band, 18 groups each;
- each channel as few groups down its middle as its reach allows, two in each of the ten;
- a column of three in each side gap;
- a lattice of 18 by 5 over the centre. Its points on a side table move out past the table's nearest edge, and
  points that land in a side gap or within 36 um of another are dropped, 80 groups.

The critical stage places the sum logic's groups on the first placement, before timing-driven placement: from the
west, a group goes to a point on the logic's own cells about half the reach east of the first cell that none covers
yet, and covers every cell within 51 um of where it lands (71 um less 20 um for what later steps move). A group
whose rows are taken tries a row or some sites further, nearest first, so that its cells stay within 24 um of its
centre, and its point is that centre. Timing-driven placement then places the logic round the groups. After
placement the free sites beside the logic could not hold a group together (run 017). On the final layout 47 of the
sum logic's 1,981 cells, most of them inverters and repair buffers on long nets into it, lie beyond 71 um (listed).

.. list-table::
   :header-rows: 1

   * - area
     - groups
   * - bands
     - 36
   * - channels
     - 20
   * - side gaps
     - 6
   * - centre
     - 80
   * - generator sum logic (critical mix)
     - 53 (51 in the centre, 2 in the south band)
   * - in all
     - 195 groups, 3,510 cells, 24,197 um2

Area, utilization and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells take 24,197 um2, 2.1% of the cells after the scan swap, in the same outline. The function's cells
and taps start at 56.07% of the rows, 56.89% with the lattice's groups and 57.21% with all of them, inside the
floorplan check's 56 +- 1.5%. The plan's 118 groups took 1.2%; the reach and the sum logic's groups add 77. At the
typical corner each spare flop takes about 7 uW in its clock pin and leaf wire, so about 1.4 mW in all, and the tied
gates only leak. Release 1.2 took 306.1 mW over the whole workload run, so the locked 300 mW stays out of reach
(listed).

Clock distribution of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's second trunk buffer saw 0.666 ns at the slow corner behind its unrepeated 1.7 mm leg, and legs of
600 um had made the tree five levels deeper in run 014. The tree builder's report showed why (run 018): it builds
below the held trunk, added a root buffer of its own behind a sharp trunk end at the middle, and spent two more
levels on balance with short stages. Release 1.3 therefore:

- repeats the trunk every 600 um with ``clkbuf_16`` along the south ``in_`` corridor (three buffers, at x 16, 552
  and 1,088 um) and ends it at the last one, so that the tree builder's own root takes the rise to the middle;
- gives a clock gate whose output edge is slower than 0.25 ns at the slow corner the strongest gate cell
  (``sdlclkp_4``, two gates);
- balances the gated branches as release 1.2 does, then removes the clock cells that balancing leaves without loads;
- splits, in the first ECO round on the routed layout, each leaf net with a register clock pin slower than 0.19 ns
  at the slow corner: the far half of its loads goes to a copy of its buffer fed from the same net (17 nets), after
  sign-off read 0.154 ns at the typical corner at one such net's far end.

The tree builder's depth moves with the placement: 12 levels in run 018's trial and 15 on the released layout. The trunk's own pins meet 0.30 ns up to the last buffer's input, but the tree builder's
upper levels run wires up to 850 um from ``clkbuf_8`` buffers and their loads see up to 0.47 ns. A limit of 0.28 ns
on every clock pin while the tree is built met 0.30 ns but took the tree to 19 levels and the register skew to
0.50 ns, and stronger drivers or wider wires on those nets made it worse (run 018), so the every-pin figure is
listed.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The spare targets are held by ``make r13-check-spares`` and the clock targets by ``make r13-clock``, both in
``make signoff``. A target that the layout misses stands in ``signoff/own_pending`` with its figure and reason, and
the check prints it without failing. Release 1.2's figures and run 019's are in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - basis
   * - spare groups and cells, by kind of area
     - as derived above (none; 195 groups, 3,510 cells)
     - the reach and the row areas
   * - distance from any placed logic cell to the nearest group, along x plus y
     - at most the area's reach (none; within reach but 47 cells of the sum logic, listed)
     - the reach derivation
   * - spare cells
     - every one present, fixed, within 24 um of its group's point, inputs tied, outputs unloaded, at most 11 loads
       a tie cell with a free site on either side, flops on an ungated ``core_clk`` leaf
     - the spare plan
   * - clock targets of release 1.2
     - the same numbers (13 and 15 levels, 5.80 and 6.18 ns, 0.31 and 0.78 ns of skew, branches within 0.09 and
       0.33 ns, 0.64 and 0.82 ns of offset, 38.8 and 41.8 mW; listed where missed)
     - release 1.2's targets
   * - slew at every clock tree pin, trunk and gates included, slow corner
     - at most 0.30 ns (0.666; 0.472 ns, listed)
     - 1.5 times the tree's aim at the register pins
   * - power on the workload and setup slack
     - at most 300 mW with at least +0.30 ns (whole run: 306.1 and +0.377; 310.2, listed, and +0.427)
     - sign-off goals of ``cfr_r13``

Release 1.4 peak-drop status bits
---------------------------------

Release 1.4 adds ``STAGE1_DROP`` and ``STAGE2_DROP`` to ``STATUS`` (bits 8 and 9, interface notes) in the metal and
via layers alone, on release 1.3's routed layout and its spare cells. No base-layer cell is added, removed, moved or
resized. Release 1.3 stays as it is and still builds and signs off as ``cfr_r13``. The RTL, model and testbench
changes are patches in ``eco/r14/``, applied after release 1.1's to a copy in ``build/r14/src``, and the copy is
synthesized with the same script for the equivalence checks and for the IHP reference (``cfr_ihp_r14``). The change
runs in ``build/cfr_r14`` (``flow/r14.mk``, ``flow/cfr_r14/``) and never writes over release 1.3's database, DEF or
GDS. Sign-off is ``signoff/cfr_r14.toml``.

Function
~~~~~~~~

Each stage has one sticky flag in the register file. It is set at every edge at which either lane's drop line of
the stage is high, which is exactly when the lane's drop counter counts or meets 0xFFFF, and it is cleared by a
write to ``STATUS`` with its bit at one, or by the core reset. A drop at the edge of a clear wins. ``read_data``
takes the flag as it takes bits 6 and 7, so a read at the edge of a drop returns the old value, and a write or a
refused access returns zero.

Where the flags stand
~~~~~~~~~~~~~~~~~~~~~

A flag can stand in the register file, where the drop lines reach their counters, or one for each lane beside its
allocator, where the drop line starts. ``make r14-study`` (``flow/cfr_r14/study.tcl``) timed the exact gate list on
release 1.3's routed layout at the slow corner, with its extracted wires and the functional SDC's derates, before
anything was wired (run 021). New wires were estimated from the distance between the pins they join at 0.207 fF and
0.9 ohm a micron, and a tapped net kept its extracted load plus its branch. The flags in the register file meet the
+0.30 ns goal with room (+1.63 and +1.70 ns), so they stay there and the RTL patch has one flag a stage in
``cfr_register_file``. Every path through a tapped net keeps at least +0.53 ns, and the design's worst path stays at
its +0.488 ns.

The drop lines at the counters have more slack than the register file's worst cells (0.894 to 2.381 ns against
0.742 ns), but stage 1's lane 1 line is a ``buf_1`` driving 240 um. Hung directly on it, the new gate's 90 um branch
took that counter's path from +0.894 to +0.297 ns and over the slew limit, so it and the two ``nor2_1`` decodes of
status write and status read take their new loads through one spare buffer each. The read terms cannot go in front
of ``read_data``'s data pins, which have under 1 ns of slack: they join the value input of bit 8's gate and the hold
input of bit 9's gate, as bits 6 and 7 do, so the terms that zero a write's or a refused access's read data apply to
them unchanged.

Gate list
~~~~~~~~~

The gate list is ``flow/cfr_r14/gates.tcl``, and ``make r14-edit`` writes it as built to
``build/cfr_r14/pnr/gates.tsv`` with each spare and the nets of all its pins. Stage s sets bit 7+s.

.. list-table::
   :header-rows: 1

   * - gate
     - kind
     - function
   * - status write copy
     - ``buf_4``
     - copy of the status write decode for the clear terms
   * - status read copy
     - ``and2_1``, both inputs on the select
     - copy of the status read select for the read terms
   * - stage 1 lane 1 copy
     - ``buf_4``
     - copy of stage 1's lane 1 drop line for the flag's gate
   * - none (each stage)
     - ``nor2_1``
     - low when either lane drops
   * - set
     - ``nand2_1``
     - the flag's next value: a drop, or the held flag
   * - flag
     - ``sdfrtp_1``
     - the sticky bit
   * - keep
     - ``nand2_1``
     - low while the flag is held
   * - clear
     - ``nand2_1``
     - low while a status write carries a one in the flag's bit (``hold_data`` 8 or 9)
   * - stage 1 read and value
     - ``a21oi_1``, ``inv_2``
     - bit 8's value with the flag ANDed with the read select, into the value input of bit 8's ``a22o``
   * - stage 2 read, value and term
     - ``nand2_1``, ``o21ai_1``, ``inv_2``
     - bit 9's hold input of its ``o21ai``, pulled low for the flag's term only while ``read_data`` loads

The taps are found by query from release 1.3's netlist: each drop line where it enters its counter's clock gate
enable and back through its buffers to the allocator, the status write decode (the net that both regrowth flags'
clear terms share), the status read select (the term each regrowth flag is ANDed with), ``hold_data`` 8 and 9 and
their buffered copies, ``read_data`` bit 8's value input and bit 9's hold input, the core reset copies on the
register file's flops and the ``scan_en`` copies. Each gate takes the free spare of its kind with the least sum of
distances from its pins to what they join, a branch of an existing net counting three times. A tap that the query
cannot find, or finds twice, stops the stage.

A flag's clock pin stays on its ungated ``core_clk`` leaf. Its reset pin moves from its tie cell to the register
file's core reset, its data pin to the set gate, its scan enable to ``scan_en`` and its scan input to its own Q, so
that it holds through shift and takes nothing from the ``reg_clk`` holding registers, which shift in chain 8. The
flags stay out of the scan chains, and the chains, their order and the scan shift simulation are release 1.3's.
A flag that scan cannot reach or observe is listed as a known gap of the change.

Wiring
~~~~~~

A new net is routed whole. A tapped net keeps its release 1.3 wires, and only its branch is routed, from the spare's
pin to a stretch of the net's own met2 or met3 wire that reaches one of its old pins below met4, and spliced into
its wiring. A branch that ended on a long met3 run joined to the pins only by met4 put that run onto the new gate
before met4 is made, and broke the antenna rule. A net that loses a load (a tie net, an input net of a ``read_data``
gate) loses only that branch. ``scripts/eco_def.py`` writes a scratch design in which every other net's wiring is
held as special wiring, the router wires the new nets and branches on met1 to met3 with antenna bridges in metal
and no diode, and the new wiring is spliced into the edited DEF. Global routing stops on overflow. The splice fails
if a held net changed or any net outside the plan differs, and release 1.3's final stage then checks the router's
rules, antennas and wiring and times the result.

Masks
~~~~~

``make r14-masks`` compares the two GDS files layer by layer (``scripts/mask_list.py``). The change touches mcon,
met1, via, met2, via2 and met3. via3, met4, via4 and met5 are held and must not differ, and every base layer stays.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - held by
   * - cells added, removed, moved
     - 0
     - sign-off's frozen check and goals
   * - nets rerouted
     - at most the change's 46 touched nets
     - sign-off's goals
   * - masks that differ
     - none of via3, met4, via4 and met5
     - sign-off's frozen check, ``make r14-masks``
   * - spares
     - the used ones are the gate list's, every other one as release 1.3 left it
     - ``make r14-check-spares``
   * - clock
     - release 1.3's tree, with latency moved by at most 0.010 ns, and release 1.3's targets
     - ``make r14-clock``
   * - setup slack and power
     - at least +0.30 ns and at most 300 mW
     - sign-off goals of ``cfr_r14``

Release 1.5 base-layer respin
-----------------------------

Release 1.5 is release 1.4's function laid out again for the next full mask set, with clock gates added where the
workload shows idle clocks and the clock tree rebuilt with the fixes of run 020. The sources are release 1.0's RTL
with the patches of releases 1.1 and 1.4 and one more patch, ``eco/r15/rtl.patch``, applied after them to a copy in
``build/r15/src`` (``eco/r15.mk``). The patch changes clock enables only, and the release 1.4 testbench and model
judge it unchanged. The layout runs in ``build/cfr_r15`` (``flow/r15.mk``, ``flow/cfr_r15/``), sign-off is
``signoff/cfr_r15.toml`` and the IHP reference is ``cfr_ihp_r15``. Releases 1.0 to 1.4 build from their own scripts
as before.

The block is a drop-in for release 1.4. The floorplan stage is release 1.3's, so the outline, signal pins, met5
supply pins, macro places, supply grid and trunk are release 1.4's. ``make r15-compare-lef`` holds the abstract to
release 1.4's but for its obstructions, and sign-off's frozen check holds ports, pins, pin order and outline to
release 1.4's final DEF. The timing views, clock insertion and power change (integration notes).

Power over the workload
~~~~~~~~~~~~~~~~~~~~~~~

The workload loads stage 1's pulse table, enables stage 1 at core edge 6,475, loads stage 2's table and enables
stage 2 at edge 12,866 of its 15,000. Both stages run only in the last 2,134 cycles, so the power of releases 1.2 to
1.4 (306.1 to 310.2 mW) is a whole-run figure in which stage 2 idles for 86% of the cycles. Release 1.5's locked goal
of 300 mW, and its IR drop, are taken over the stretch from stage 2's enable (119,666 ns) to the end of the run. Over
that stretch release 1.4 takes 340.1 mW (run 025, ``signoff/cfr_r14_window.toml``, split by ``make r15-power-split``):

.. list-table:: Release 1.4 at the typical corner (mW)
   :header-rows: 1

   * - group
     - whole run
     - both stages running
     - what sets it in the window
   * - registers
     - 101.5
     - 115.5
     - 15,087 ungated flops on ``core_clk`` take 95.2 mW; the generators' 12 x 548 flops 0 to 2.9 mW each
   * - macros
     - 116.7
     - 116.5
     - 68.0 mW that the limits add, 24.7 mW in the twelve pulse-table ports and 23.8 mW in the delay lines
   * - clock network
     - 41.8
     - 47.5
     - levels 12 to 14 of ``core_clk`` (1,054 cells) take 38.2 mW
   * - combinational
     - 50.2
     - 60.6
     - the lanes' logic and 15.3 mW of the layout's rebuffering cells
   * - total
     - 310.2
     - 340.1
     -

The kit's SRAM Liberty charges 9.59 pJ for every clock edge of a pulse-table port, selected or not, and the same
for both states of its select, so a deselected port costs what a reading one does (2.06 mW a port in the window).
Chip select alone therefore saves nothing. Over the window the twelve ports read in 0 to 64% of the cycles and are
never written:

.. list-table:: Pulse-table ports over the window
   :header-rows: 1

   * - table
     - port 0 select
     - port 1 select
     - idle mW (port 0, port 1)
   * - stage 1, table 0
     - 0.311
     - 0.641
     - 1.42, 0.74
   * - stage 1, table 1
     - 0.142
     - 0.358
     - 1.77, 1.32
   * - stage 1, table 2
     - 0.000
     - 0.239
     - 2.06, 1.57
   * - stage 2, table 0
     - 0.492
     - 0.595
     - 1.05, 0.84
   * - stage 2, table 1
     - 0.478
     - 0.335
     - 1.08, 1.37
   * - stage 2, table 2
     - 0.119
     - 0.334
     - 1.81, 1.37

The generators' clock gates are on for 0 to 89% of the window's cycles (stage 1 lane 0 generator 2 never runs, stage
1 lane 1 generator 0 runs most), the register file's for 0.9% and its 18 counters' for at most 0.5%. Of the register
groups of 16 flops or more, 89 hold in at least half the window's cycles, 1,698 flops and 4.65 mW. Nearly all are the
copies of the threshold and gain settings down each lane (``gain_at``, ``threshold_at``, the setting delays, the
threshold square), which load their predecessor on every edge and have no enable in the RTL. The register port's
holding and read data registers (77 flops on ``reg_clk``, about 0.16 mW) hold in 99% of their cycles. The data path's
registers load in 50 to 55% of the cycles.

Where each milliwatt comes from, over the window:

.. list-table::
   :header-rows: 1

   * - source
     - estimate
     - measured
   * - pulse-table port clocks gated by their selects
     - 16.4 mW, the idle share of the twelve ports
     - macros 116.52 to 100.18 mW, 16.34 mW (run 031)
   * - register port's holding and read data registers gated
     - 0.15 mW
     - within the registers' 115.46 to 116.80 mW, which the new placement and the spare flops move by more
   * - clock tree rebuilt (strong drivers on long nets, fewer buffers in the channel)
     - a few mW; the leaf level, which the flops' clock pins load, stays
     - nothing: clock network 47.52 to 49.25 mW with the second spare pass's 16-level tree (44.89 mW with the
       first pass's 12 levels)
   * - setting copies (4.65 mW with the other holding groups)
     - not taken: the RTL has no enable for them, and an enable made from a comparison is new logic
     -

That leaves release 1.5 about 26 mW over the goal on the window. It takes 326.0 mW there (run 031: registers 116.8,
combinational 59.8, clock network 49.3, macros 100.2 mW; the first spare pass took 321.5 mW, run 029). The
registers' clock pins and the data path load on every cycle of full operation, so the goal is listed with its
figure. Over the whole run, the span on which releases 1.2 to 1.4 were judged, release 1.5 takes 289.5 mW against
release 1.4's 310.2 mW (``make r15-power-whole``, run 033: registers 102.8, combinational 49.0, clock network 43.0,
macros 94.7 mW); the port gates save 21.9 mW there against 16.3 mW in the window, because stage 2's tables idle for
most of the run. That figure is not the goal's measure.

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - group
     - enable
     - window figure
   * - ``gen_table[g].u_table.u_port0_gate``, both stages
     - pulse-table port 0 clock (lane 0 generator g and the register port)
     - the port's select, ``port0_access | lane0_table_enable[g]``
     - select 0 to 49%, 1.05 to 2.06 mW idle a port
   * - ``gen_table[g].u_table.u_port1_gate``, both stages
     - pulse-table port 1 clock (lane 1 generator g)
     - the port's select, ``lane1_table_enable[g]``
     - select 24 to 64%, 0.74 to 1.57 mW idle a port
   * - ``u_registers.u_port.u_hold_gate``
     - ``hold_write``, ``hold_address``, ``hold_data`` (45 flops, ``reg_clk``)
     - ``accept``
     - holds in 99% of the cycles
   * - ``u_registers.u_port.u_rdata_gate``
     - ``reg_rdata`` (32 flops, ``reg_clk``)
     - ``respond``
     - holds in 99% of the cycles

The port gates stand inside the SRAM wrapper of each kit, behind the wrapper's select, so that a stopped port is
always a deselected one. The select is a register output in every case (the generator's ``table_enable`` and the
register file's access registers), so the gate's latch has the whole low phase to settle. The port turns on in the
cycle of a slot's first tap read, one cycle after its allocation, and for a table load or read-back. The macro's
model holds its read data while deselected, as the macro does, so the generators' tap registers see the same word
whether the port is stopped or deselected. Delay lines are read and written on every cycle and stay ungated.

Each gate's enable was proved on release 1.4's RTL (run 026, ``make r15-gate-proofs``): with the enable low, every
register of the group keeps its value at the next edge from an unconstrained state, and a gated port is deselected
and not written. The generator sum register (36 flops a lane, no reset) is the counter-example: gated by the OR of
the contribution valid bits it would keep its last sum after a pulse and a random value after power-up, and its
proof fails. With the enable widened by the sum's own non-zero bits it passes, but the window shows the sum loading
in most cycles, so no gate was added for it. ``make r15-enable-proofs`` holds each gate's enable in release 1.5's
RTL to the expression proved.

Clock distribution of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's repeated trunk stays. Below it the tree builder works as in releases 1.2 and 1.3, with run 020's
fixes made at the clock tree stage (``flow/cfr_r15/cts.tcl`` and ``clock.tcl``):

- Tree nets longer than 400 um are driven by ``clkbuf_16`` as soon as the tree is built, and again after the
  keep-out moves below, which lengthen the nets on either side of a moved buffer.
- Buffers above the leaf level leave the south row's middle channel (x 1268.9 to 1369.4 um, up to 463.3 um) for its
  mouth on the centre side, and the band under stage 2's lane-0 table (x 1369.4 to 1849.2 um, up to 65.3 um) for the
  east channel. Leaf buffers stay at their registers.
- Release 1.2's balancing then runs on the placement estimate, with the new port gates balanced against the 32
  registers that take their read data, since the read has half a cycle from the falling edge.
- On the routed layout, the split of slow leaf nets moves registers only, each copy is the leaf buffer's own cell fed
  from the leaf's input net, and the gated branches are balanced again on that first extraction. There an early
  branch gets a delay buffer and a late one stays, since a level further up moved the counters' gates 0.15 ns early.

The other stages are release 1.3's. On release 1.5's netlist the placement stage's setup repair removed the input
buffer of ``reg_addr[1]`` with the other buffers that it takes out, and sign-off's electrical check failed on the bare
port (run 029). The placement stage therefore records the ports that ``buffer_ports`` buffered and gives any of them
that lost its buffer a new one beside its pin (``flow/cfr_r15/ports.tcl``).

Spare cells
~~~~~~~~~~~

The spare stages are release 1.3's: a line of groups along each band, groups down each channel, a column in each
side gap, a lattice over the centre and critical groups where the first placement puts the logic that the lattice
does not serve. Release 1.5 places them from its own reach at the +0.30 ns goal, in a second pass.

The first pass laid release 1.5 out with release 1.3's groups (183 of them, run 029). ``make r15-spare-reach``
derived the reach again from that routed layout and sign-off's timing of it (run 030) and wrote it to
``flow/cfr_r15/spare_reach.tcl``, from which the spare and critical stages now place the groups. At the goal the
reach is 280 um in the south band, 178 um in the north band, 272 um in the side gaps, 121 um in the channels and
112 um in the centre; 189 um (``nand2_1``) for the allocation logic and 102 um (``nand2_1``) or 130 um
(``nand2_2``) for the register file. Where it changes from release 1.3's plan:

- The centre's lattice closes from 145 um to 100 um (its reach less a group's 12 um spread): 176 groups where the
  first pass had 80.
- The channels take 30 groups (first pass 20), at their narrower reach.
- The lattice then leaves a cell at most 112 um from a group, beyond the register file's 102 um with ``nand2_1``, so
  the register file takes 17 critical groups of its own with ``nand2_2``, placed by its cells at the first placement.
- The bands and side gaps keep their groups, which at the plan's 145 um pitch already lie within their reach (the
  north band's 178 um is shorter than release 1.3's 209 um, the others longer), and the allocation logic stays with
  the lattice.

The generator sum logic has no reach at the goal: 0.576 ns of slack at its 5th percentile less the 0.326 ns margin
leaves 0.250 ns, under the 0.343 ns of a ``nand2_2`` fix at 0 um. It keeps release 1.3's reach at sign-off's limit
(71 um) and its critical groups by the logic, 55 of them here; a change there must be timed first on the routed
layout, as release 1.4's was.

The second pass holds 320 groups and 5,760 spare cells (320 flops), against 183 and 3,294, and costs the layout
0.18 ns of sign-off's setup slack (+0.617 to +0.441 ns) and 0.7 points of final utilization; it starts at 0.5753,
above the floorplan's 0.56 +- 0.015, which the floorplan check lists. On the final layout the spare check (``make
r15-check-spares``) finds three misses, listed with their figures: five centre cells up to 114.4 um from a group,
157 of the register file's cone cells beyond 130 um of its critical groups (143 of them repair and antenna buffers
added after the groups were placed), and the sum logic's cells beyond 71 um, as in release 1.3. The reach itself moves with the layout that it is
read from; it is derived once, from the first pass, and ``make r15-spare-reach`` run on the second pass would write
a new table.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

In the order in which they yield (DR-31); release 1.4 in brackets, release 1.5 from run 031 (the first spare pass,
run 029, in the last column).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.5
     - held by
     - first pass
   * - register skew, ss
     - at most 0.35 ns (0.776)
     - 0.475 ns (listed)
     - ``make r15-clock``
     - 0.421 ns
   * - gated branches against their reference, ss and ff
     - within 0.10 ns (0.329)
     - 35 of 43 within at ss, eight off by 0.100 to 0.262 ns; one 0.115 ns late at ff (listed)
     - ``make r15-clock``
     - seven 0.101 to 0.174 ns late at ss
   * - clock slew at every tree pin, ss
     - at most 0.30 ns (0.472)
     - 0.497 ns (listed)
     - ``make r15-clock``
     - 0.484 ns
   * - clock power with both stages running, tt
     - at most 38 mW (41.8 over the whole run, 47.5 with both stages running)
     - 49.3 mW (listed)
     - ``make r15-clock`` on sign-off's figure
     - 44.9 mW
   * - levels, insertion at ss
     - at most 12 and 3.8 ns (15, 6.18)
     - 16, 5.278 ns (listed)
     - ``make r15-clock``
     - 12, 4.958 ns
   * - derated offset, setup at ss
     - at most 0.35 ns (0.821), beside 0.092 x insertion
     - 0.544 ns against 0.49 ns (listed)
     - ``make r15-clock``
     - 0.586 ns
   * - power with both stages running, tt
     - at most 300 mW (340.1)
     - 326.0 mW (listed)
     - sign-off's goals of ``cfr_r15``
     - 321.5 mW
   * - setup slack, ss
     - at least +0.30 ns (+0.427)
     - +0.441 ns
     - sign-off's goals of ``cfr_r15``
     - +0.617 ns
   * - regions at the first placement
     - none above 60%
     - three: centre 61.9%, south ends 62.1% and 63.3%; the regions that take logic hold 60.7% of their rows on
       average (run 030)
     - ``make r15-regions`` (not a failing check)
     - three, up to 63.0%

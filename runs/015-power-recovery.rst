015: power recovery trials for release 1.2
==========================================

The locked goals of release 1.2 are at most 300 mW on the workload at the typical corner with at least +0.30 ns of
setup slack. Each trial below is the release 1.2 flow to the final layout on the working tree after commit 7a0014b,
judged by ``signoff run signoff/cfr_r12.toml --only power,slack,electrical`` (in some, also ``clocks``). Release
1.1 gives 312.8 mW, of which registers and SRAMs take 217.6 mW that no layout changes (the specification's Power
before any change), so every milliwatt has to come from the clock network (44.1 mW) and the logic's nets
(51.1 mW).

.. list-table:: Trials, in the order run (sign-off's figures)
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - clock (mW)
     - setup (ns)
     - note
   * - release 1.1
     -
     - 312.8
     - 44.1
     - +0.332
     -
   * - E1
     - trunk of two ``clkbuf_16``, tree builder below it, setup margins 0.15 and 0.12 ns
     - 312.2
     - 46.0
     - +0.268
     - the tree builder put a root buffer of its own on each trunk net
   * - E2
     - E1 with sink clustering (30 sinks, 100 um, ``clkbuf_16`` leaves)
     - 316.3
     - 48.5
     - +0.313
     -
   * - E5
     - E1 with the trunk's nets held
     - 310.8
     - 44.1
     - +0.426
     - 1,555 buffers in 13 levels, against 1,728 in 20
   * - P3
     - E1 with no timing-driven global placement
     - 310.7
     - 43.8
     - +0.487
     - repair then adds 6,000 of the placer's 7,000 buffers
   * - P4
     - E5, placement and repair give spare slack for power (a hook of the place-and-route tool)
     - 308.3
     - 42.3
     - +0.352
     -
   * - v7
     - P4 and a downsizing step: every cell with 0.8 ns of slack at its output to the weakest drive of its kind
     - 308.1
     - 42.3
     - -0.060
     - 9,244 cells downsized for 0.2 mW; an input port path lost its margin at sign-off
   * - v10
     - v7 with cells on port paths held, and a clock slew aim of 0.20 ns at the slow corner (was 0.17)
     - 305.2
     - 40.0
     - +0.121
     - 1,356 clock buffers; sign-off found one load 0.2% over its limit
   * - v11
     - v10 at an aim of 0.22 ns
     - 306.3
     - 39.7
     - +0.222
     - the same load fault
   * - v12
     - v10 without spare slack
     - 308.9
     - 43.1
     - -0.090
     -
   * - v15
     - v10, next weaker drive only, cells with 1.2 ns of slack, restored where a path falls under 0.25 ns
     - 305.6
     - (not read)
     - +0.347
     -
   * - w1 to w3
     - v15 with recovery ahead of the ECO rounds, 5 rounds, 20% of slew and load in hand, setup margin 0.40, 0.25
       and 0.55 ns
     - 306.1
     -
     - +0.239, +0.104, +0.375
     - sign-off read the weak repair buffers between the pulse tables and the generators 0.17 to 0.20 ns slower
       than the flow
   * - aim 0.19
     - w3 at an aim of 0.19 ns
     - 310.4
     -
     - +0.503
     - 1,842 clock buffers; a load fault again

The downsizing step gains little: release 1.1's logic power is almost all in its nets, and a smaller driver saves
only its own internal power (0.1 to 0.3 mW for 4,500 to 9,000 cells). The clock network gave the most: holding the
trunk's nets kept the tree builder from buffering the trunk again (-1.9 mW), spare slack in placement and repair
gave smaller clock and repair buffers (-2.5 mW), and the slew aim of 0.20 ns took 600 clock buffers out (-2.3 mW),
with register clock pins at 0.137 ns at the typical corner against sign-off's 0.150 ns.

We kept w3: 306.1 mW with +0.375 ns of setup. The power goal of 300 mW is missed after the three kinds of attempts
above (a held trunk below which the tree builder works, spare slack given back by placement and repair, and a
higher slew aim, with the downsizing step on the routed layout), and stands in ``signoff/pending`` with its figure.
What bounds it is the 217.6 mW of registers and SRAMs and the 46 mW of data nets whose wiring the placement fixes.

The region budget of the first placement was tried three ways as well, by the regions report of ``make
r12-regions``: a global placement density of 0.57 and of 0.50 left the centre at 60.2% and 60.3% and the south
row's east end at 61.3% and 60.8%; no soft blockages at the channel mouths put three regions over 60%; partial
blockages over the channels brought the centre to 59.8% but left the south row's west end at 60.9%, and the
placement check then refused the cells under them (1,407 cells). Release 1.2 keeps release 1.0's first placement
settings, with the centre at 60.2% and the south row's east end at 61.3%.

What failed or went unchecked
-----------------------------

- Every figure here is from one draw of the flow. The tree builder's result moved with small changes (1,356 to
  1,940 buffers at the same aim), so a trial's clock power carries about 1 mW of that spread.
- v15's clock power was not read; its total is within 0.3 mW of w3's.

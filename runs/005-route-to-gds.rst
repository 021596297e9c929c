005: clock tree, routing and GDS
================================

The layout was taken from placement to GDS for the first time, on the netlist of commit 35ebb11 and then on that of
commit bb43b3c. Setup is judged at the slow corner and hold at the fast corner, both with extracted parasitics after
routing.

Clock tree. With a clock-path transition limit in the SDC, the tree builder put 4,277 buffers in 27 levels and the
latency reached 7.1 to 7.4 ns. Aiming the tree at the register pins' slew instead gave 2,019 buffers, a clock-pin
slew of at most 135 ps at the slow corner and 87 ps at the typical one, and the SRAM clock pins within -0.05 to
+0.29 ns of the registers' mean.

Global routing. The first trial, with 0.45, 0.35, 0.1 and 0.1 of met1 to met4 kept back, overflowed by 23,693 tracks
at -2.18 ns and was stopped. The congestion map put nearly all of it inside the channels between the macros, which
placement had filled to 40 to 50% with cells, and the capture bus detoured round them. Lower adjustments brought it
to 6,906 tracks, soft blockages over the channels to 1,024, and putting the register-port and test pins on every
tenth track with blockages at the channel mouths to 86. Partial blockages failed the legalizer's tap check.

Detailed routing and ECO. The first full route missed setup by 0.44 ns on long detoured nets in the north-west corner
(clip logic and register port in the north band), and sign-off saw 32 slew and 7 load misses that the flow's own
estimate had not. One ECO round with fresh extraction and 10% slew and load margins cleared both.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
   * - global route, stock-like adjustments
     - global route
     - -2.18
     -
     - 23,693
     -
   * - lower adjustments
     - global route
     - -0.91
     -
     - 6,906
     -
   * - first full route
     - route
     - -0.44
     - +0.12
     - 1,024
     - 0
   * - pins on every tenth track, channel blockages
     - route
     - +0.48
     - +0.08
     - 86
     - 0
   * - final, commit 35ebb11
     - GDS
     - +0.192
     - +0.131
     - 96
     - 0
   * - final, commit bb43b3c
     - GDS
     - +0.610
     - +0.131
     - 58
     - 0

On commit bb43b3c the routed block has no router DRC marker, no antenna violation and no open, 0.608 utilization
and 1.29 mm2 of standard cells. The whole flow takes about four minutes on eight threads. A sign-off timing run on the
first final DEF passed the functional mode at every corner and failed the shift mode on the register port's read
path (-1.33 ns) and one reset recovery path (-0.12 ns); both were constraint faults of the shift SDC and were fixed
there.

Not checked in these runs: IR drop, DRC and LVS decks, and the pulse-table port 0 address pins, which are driven by
the table-access multiplexer 400 to 700 um away rather than by a register beside the pins as the plan has it (timing
is met).

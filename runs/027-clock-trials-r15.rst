027: clock trials of release 1.5
================================

Each trial laid out release 1.5's netlist from the floorplan to the final stage (about 5 minutes on 8 threads) and
was judged at the clock tree stage, once routed and on the final layout, with the project's clock figures
(``make r15-clock``, slow corner, no derates) and, from the first trial on, run 020's per-sink tables
(``make r15-skew-paths``). The power of two of them was read over the window with sign-off's power check alone.

.. list-table:: Trials (skew at the registers and insertion at the slow corner, without derates)
   :header-rows: 1

   * - trial
     - change
     - skew cts / route / final (ns)
     - insertion, levels
     - slowest tree pin
     - branches over 0.10 ns
     - setup, ss
   * - 0
     - release 1.3's stages as they stand, on release 1.5's netlist
     - final 0.672
     - 5.575 ns, 16
     - 0.623 ns
     - 3, and the 12 port gates not judged
     - +0.397 ns
   * - 1
     - long tree nets on ``clkbuf_16`` (10 nets), upper tree buffers out of the keep-out areas (5 moved), port gates
       balanced on their read registers, registers-only leaf split, gated branches balanced again on the first
       extraction, late ones a level up
     - 0.278 / 0.389 / 0.471
     - 5.393 ns, 16
     - 0.479 ns
     - 13
     - +0.535 ns
   * - 2
     - as 1, with only early branches balanced on the routed layout (a delay buffer), late ones left
     - 0.278 / 0.389 / 0.370
     - 5.265 ns, 16
     - 0.460 ns
     - 3 (late: +0.105 to +0.154 ns)
     - +0.533 ns
   * - 3
     - as 2, the tree builder's skew bound at 0.10 ns instead of 0.15
     - the same tree as 2
     -
     -
     -
     -
   * - 4
     - as 2, the tree builder asked for no skew on purpose
     - flow log with derates 0.615 at the final stage
     - latest registers 0.15 ns sooner
     -
     -
     - +0.227 ns
   * - 5
     - as 2, strong drivers from 300 um (16 nets) and the ``reg_clk`` tree included
     - final 0.464
     - 5.334 ns, 16
     - 0.449 ns
     - 3
     - +0.537 ns
   * - 6
     - as 2, with the placement stage's buffer on ``reg_addr[1]`` given back after setup repair (run 029)
     - 0.484 / 0.468 / 0.421
     - 4.958 ns, 12
     - 0.484 ns
     - 7 (late: +0.101 to +0.174 ns)
     - +0.556 ns

Trial 6 is the layout that run 029 signs off. It differs from trial 2 by one buffer at the placement stage, which
sign-off's electrical check asked for (run 029's first attempt failed on the bare ``reg_addr[1]``), and that one
cell moved the placement enough to change the tree: 0.484 ns of skew at the clock tree stage against trial 2's
0.278 ns, but 12 levels and 0.3 ns less insertion. The tree builder's skew therefore moves by about 0.1 ns with
the placement, more than the last steps of the trials gained, and the skew target needs a structural fix rather
than another setting. Over the window trial 2 took 322.28 mW (sign-off's power check in run 029's first attempt),
trial 1 322.32 mW and trial 0 323.00 mW, against release 1.4's 340.1 mW.

What moved:

- The keep-out: in trial 1 three tree nets are driven from the south channel, with 74 registers below them, where
  release 1.4 had 14 nets and 1,586 registers. Routing added 0.110 ns to those 74 and 0.101 ns to the rest, so the
  channel no longer makes its own group of late registers. Trial 6 has the same three nets with 70 registers below
  them, which routing and the ECO rounds moved by 0.107 ns against 0.148 ns for the rest. In every floorplan region the tree's extracted wire
  capacitance is 0.91 to 0.99 of the estimate, the channel's 0.93.
- Run 020's other cause, the ECO round's leaf split, now moves registers only. In trial 1 the balancing on the first
  extraction took late gates a level up, as the clock tree stage does: the 18 counters' gates came out 0.15 to 0.18 ns
  early, and skew grew from 0.389 ns routed to 0.471 ns. With early branches alone balanced there (trial 2), the
  ECO rounds took the skew from 0.389 to 0.370 ns.
- In trial 2 the remaining skew lay between free registers of stage 2's north half (4.896 to 5.265 ns), already
  0.278 ns apart when the tree was built. In trial 6 it lies between the magnitude registers of stage 1 lane 1
  (4.536 ns) and spare flops (4.958 ns), 0.484 ns apart at the tree stage.
- In trial 2 the slowest tree pins were the inputs of the tree builder's buffers under stage 2's lane 0 generator 1
  gate and the register port's read data gate, each net 1.1 mm from a ``clkbuf_16`` to four buffers. Strong drivers
  from 300 um (trial 5) did not reach them and cost skew, so the shorter upper nets that DR-31 asks for remain to be
  done. In trial 6 the slowest is a leaf buffer under stage 2 lane 0 generator 0's gate, fed by a ``clkbuf_4`` over
  486 um that the tree stage's swap did not see at 400 um.
- The late branches were within 0.06 ns at the clock tree stage and grew once routed: three in trial 2, seven in
  trial 6 (four pulse-table ports and three register file counters), all within 0.10 ns at the fast corner.

Not checked: the per-sink tables of trials 0, 3, 4 and 5 were not written, and the net lengths were read on the
final layout, not at the swap; trial 0 was judged on the clock figures
and the flow's log alone. Shift mode and the fast corner were read from the clock figures only.

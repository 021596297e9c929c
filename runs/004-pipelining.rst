004: pipelining the arithmetic for placed timing
================================================

Run 003 met setup at placement only through timing repair. Before repair, the placed netlist of commit a5ede68 missed
by up to 2.3 ns, so the RTL was pipelined further to leave margin for the clock tree and routing. Each round was
synthesized and placed on the real floorplan and judged on the placement before timing repair, then on the placed
result. Every port-visible position of the specification stayed the same, and the bench passed after every round.

The worst paths before the change ended in full adders followed by a carry-propagate adder in one cycle, with long
wires between the tree's cells. The changes (commit bb43b3c):

- every product and square tree gives its final adder a cycle of its own and adds the low half the cycle before;
- the generator keeps its taps as Booth digits after the hop register, so the negated term needs no adder;
- the detector and regrowth compares are split into 16-bit halves over two cycles, and the falling test is the
  neighbour's rising test two cycles later;
- each lane samples and squares its own threshold instead of one square feeding both edges of the die;
- the peak error (latency 10 to 13) forms T - 3 a byte per cycle and feeds 65536 - f to its product as Booth digits
  of the inverse plus one;
- the subtractor registers the difference before it saturates.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - cells
     - worst slack before repair (ns)
     - failing ends before repair
     - placed WNS (ns)
   * - base
     - commit a5ede68
     - 90,338
     - -5.80
     - 66
     - -0.038
   * - 1
     - final adders in their own cycle
     - 91,746
     - -2.12
     - 205
     - +0.196
   * - 2
     - Booth taps, register before saturation
     - 88,856
     - -2.64
     - 67
     - -0.020
   * - 3
     - split compares, per-lane threshold
     - 89,234
     - -4.00
     - 158
     - +0.065
   * - 4
     - peak error without carry chains
     - 89,304
     - none
     - 0
     - +0.502
   * - 5
     - clip and peak-error samples as Booth digits
     - 89,376
     - -0.09
     - 1
     - +0.195
   * - 6
     - low half of every final adder a cycle earlier
     - 89,189
     - -0.97
     - 19
     - +0.366

The figures before repair move from netlist to netlist by a few tenths of a nanosecond, so only the trend counts. At
synthesis the worst data slack went from -2.85 ns with 1,755 failing endpoints to -1.45 ns with 434. Standard-cell
area after scan swap rose 4.1% (1,108,865 to 1,154,047 um2, about 2,400 more registers), and the outline grew to
keep 56%.

Left as they are: the register file's 16-bit counters (ripple increments), which become the deepest cycle in a
synthesis at 7.3 ns but not at placement, and the recovery paths of the delay lines' reset flip-flops, which belong
to the reset tree.

010: whole sign-off of the closure layout
=========================================

The settings chosen in run 009 (trial 009i) were committed (commit 39295a7), the flow rebuilt from synthesis on the
working build, and the whole sign-off run made with ``--record``, which wrote the figures to ``runs/signoff.csv``
(33 minutes). Every check passed or had nothing to judge. The own checks (scan shift, four-state reset, targets,
kit mapping) and ``make handoff`` with its view check passed on the same build.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  antenna      1 of 1 items passed, 190 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 228 s
   PASS  crossings    6 of 6 items passed, 229 s
   PASS  slack        45 of 45 items passed, 244 s
   PASS  corners      12 of 12 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  macros       11 of 11 items passed, 289 s
   PASS  clocks       16 of 16 items passed, 551 s
   PASS  exceptions   3 of 3 items passed, 553 s
   PASS  constrained  19 of 19 items passed, 554 s
   PASS  sdc          21 of 21 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  routing      6 of 6 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  power        4 of 4 items passed, 675 s
   PASS  rtl          6 of 6 items passed, 707 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1926 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - run 007
     - run 010
   * - setup slack, func, ss
     - +0.294 ns
     - +0.330 ns
   * - hold slack, ff
     - +0.084 ns
     - +0.128 ns
   * - setup slack, shift, ss
     - +7.23 ns
     - +6.60 ns
   * - core_clk insertion, ss (sign-off's clock_latency_ns)
     - 5.31 ns
     - 5.28 ns
   * - clock skew (clock_skew_ns)
     - 0.503 ns
     - 0.496 ns
   * - skew at port registers (port_skew_ns)
     - 0.184 ns
     - 0.310 ns
   * - clock slew at register pins, typical
     - 84 ps
     - 122 ps
   * - clock buffers (flow)
     - 3,698
     - 1,559
   * - clock power
     - 49.5 mW
     - 44.1 mW
   * - total power, workload, tt
     - 317.7 mW
     - 312.8 mW
   * - placed cells
     - 102,872
     - 101,744
   * - hold cells (flow, by step)
     - 2,066
     - 1,983
   * - gcell edges over capacity before detailed routing (flow)
     - 46
     - 0
   * - worst SRAM input slew, ss (flow)
     - not reported, no limit set
     - 0.172 ns against 0.20 ns
   * - IR drop
     - 0.48%
     - 0.46%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Cells added after synthesis
---------------------------

The flow's logs split the growth from 89,081 synthesized cells to 101,742 logic cells (taps, fill and SRAMs left out;
sign-off's 101,744 placed cells count two more):

.. list-table::
   :header-rows: 1

   * - step
     - cells
   * - timing-driven global placement (its own rebuffering)
     - 7,408
   * - port buffers
     - 493
   * - tie cells
     - 47
   * - slew, load and fanout repair, the scan_en tree included
     - 581
   * - setup repair at placement
     - 125
   * - clock trees (core_clk 1,559 buffers, reg_clk 21)
     - 1,580
   * - hold repair at the clock tree, on global routes and in the ECO
     - 1,054 + 643 + 286
   * - slew and load repair on global routes and in the ECO
     - 63 + 2
   * - antenna repair
     - 220
   * - between the route stage's antenna repair and the ECO, not split by the logs
     - 161

The largest share is the timing-driven placement's own buffering of long nets, which happens before any repair step.

What was not run
----------------

This run is on the working build; the release run from a clean checkout is run 011.

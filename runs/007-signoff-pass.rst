007: whole sign-off run passes
==============================

After the fixes of run 006 (commits 6ea6867 to 76e7b58), the flow was rebuilt from synthesis and the whole sign-off
run repeated with ``--record``, in both modes at the slow, typical and fast corners (30 minutes). Every check passed
or had nothing to judge, and the figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  placement    4 of 4 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  crossings    6 of 6 items passed, 198 s
   PASS  corners      12 of 12 items passed, 216 s
   PASS  slack        45 of 45 items passed, 217 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  exceptions   3 of 3 items passed, 511 s
   PASS  constrained  19 of 19 items passed, 514 s
   PASS  clocks       16 of 16 items passed, 516 s
   PASS  sdc          21 of 21 items passed, 525 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  power        4 of 4 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  rtl          6 of 6 items passed, 637 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  routing      6 of 6 items passed, 711 s
   PASS  lvs          11 of 11 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss 100 C 1.60 V
     - +0.294 ns
   * - hold slack, func and shift, ff -40 C 1.95 V
     - +0.084 ns
   * - setup slack, shift, ss
     - +7.230 ns
   * - clock skew, latency, slew at the typical corner
     - 0.503 ns, 5.31 ns, 84 ps
   * - skew of the port registers from the mean arrival
     - 0.184 ns
   * - synthesized cells, placed cells, registers
     - 89,081, 102,872, 21,952
   * - standard-cell area
     - 1.259 mm2
   * - utilization (cells, taps and macros over the core)
     - 77.6%
   * - power, workload at 107.52 MHz, tt 25 C
     - 317.7 mW (macros 116.7 mW, an estimate)
   * - static IR drop
     - 0.48% (8.7 mV) of 1.8 V, fed at the met5 strap ends
   * - router violations, DRC markers
     - 0, 0
   * - mutants caught
     - 29 of 30, 17 of 20 in control logic
   * - coverage
     - 100% of lines and branches

The setup slack at the slow corner fell from +0.538 ns in run 006 to +0.294 ns with and2_0 left out, and hold at the
fast corner from +0.107 ns to +0.084 ns. Every figure that touches an SRAM rests on its typical-only view, scaled by
the kit cells' slow-to-typical ratio, and is an estimate. The IR drop and power rest on the macros' 8 and 6 mW of the
specification and their Liberty, and are estimates too.

After the run, the outline was pinned in the settings for the RTL freeze and the flow rebuilt: the final DEF came out
byte for byte the same. The GDS merge was then changed to write no timestamps, so the GDS of the rebuilt flow differs
from the one that passed in its header bytes; DRC and LVS were run again on it (run 008).

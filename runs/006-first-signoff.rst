006: first whole sign-off run
=============================

The routed block of commit bb43b3c (with the shift SDC fixed in commit c27fd29 and the sign-off configuration of
commit 4ffb5ad) went through a whole ``signoff run signoff/cfr.toml``, in both modes at the slow, typical and fast
corners. It took 37 minutes. Of 31 checks, 27 passed, three had nothing to judge (frozen, levels, faults) and four
failed:

.. code-block:: text

   FAIL  rtl        44 of 21934 registers' next states differ from the RTL: u_clip0.phase_at[10], ...
                    8 registers of the final netlist have no partner: u_clip0.phase_at[12], ...
   FAIL  crossings  6041 crossings with no [[crossing]] entry
   FAIL  drc        rule/npc.2: 8 markers at (329.90, 531.52) and 7 more
   ERROR record     runs/signoff.csv has no row for cfr

Causes and fixes:

- rtl. The clip's valid and phase delays were unpacked arrays indexed 2 to 13. Synthesis kept those indices in the
  register names, while the RTL reader of the check numbers unpacked elements from 0, so every element was compared
  with its neighbour two stages away. They are now packed vectors, whose offset both tools keep. The equivalence check
  of the final netlist against the RTL had passed.
- crossings. The configuration had no entries yet. Four now name the schemes of the interface notes: the handshake's
  request and acknowledge synchronizers, the held address, data and write flag, the held read data, and both resets.
- drc. All eight npc.2 markers lie between an and2_0 and its left neighbour (o21ai_1, o21ai_0, a2111oi_0, clkbuf_1);
  the router's checker does not read that layer. and2_0 is no longer used by synthesis or repair.
- record. The figures are recorded with ``--record`` on the next whole run.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss 100 C 1.60 V
     - +0.538 ns
   * - hold slack, func, ff -40 C 1.95 V
     - +0.107 ns
   * - setup slack, shift, ss
     - +7.219 ns
   * - synthesized cells
     - 89,179
   * - placed cells
     - 101,062
   * - die
     - 2,639.02 x 1,765.28 um
   * - utilization (cells, taps and macros over the core)
     - 77.5%
   * - power, workload at 107.52 MHz, tt 25 C
     - 317.5 mW (macros 116.7 mW, an estimate)
   * - static IR drop
     - 0.45% (8.0 mV), fed at the met5 strap ends
   * - router violations, antenna, LVS
     - 0, passed, passed
   * - mutants caught
     - 29 of 30, 16 of 20 in control logic
   * - coverage
     - 100% of lines, 99.2% of branches

Every figure that touches an SRAM rests on its typical-only view and is an estimate.

008: clean rebuild, decks on the re-streamed GDS
================================================

After the RTL freeze (commit b26ecdf), three things were checked on top of run 007.

- The GDS, now streamed without timestamps, went through ``signoff run --only drc,lvs`` again: DRC 3 of 3 items
  passed (27 minutes), LVS 11 of 11 (the SRAMs as the kit's black boxes).
- A fresh clone of main ran ``bash .ci/run`` with ``CI=true``, an empty HOME and no build folder: 10 passed, 0 failed
  in 10 minutes 46 seconds (sign-off's lock, design, bench, coverage and mutants 292 s, both syntheses 21 s, the flow
  to the final views 131 s, the floorplan check, --early on both levels 132 s, the equivalence of the final netlist
  33 s, the own checks 25 s). Its final DEF and GDS are byte for byte those of the build that passed sign-off.
- ``make signoff`` in that clone, on its own build, ran the own checks, the whole sign-off of ``cfr`` and the
  reference's checks of ``cfr_ihp``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1625 s
   PASS  lvs          11 of 11 items passed, 834 s

``make signoff`` in the clone (own checks, then the two configurations) ended as follows; the record check compared
the figures with ``runs/signoff.csv`` and passed.

.. code-block:: text

   PASS placement: 291955 components, 0 not placed
   PASS cells: 102672 placed cells against the ceiling of 172000
   PASS capture: 130 capture bits traced (130 with 3 flops), 0 faults; each through 3 flops on core_clk, buffers only between, every flop in a scan chain
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  placement    4 of 4 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   19 of 19 items passed, 227 s
   PASS  crossings    6 of 6 items passed, 236 s
   PASS  slack        45 of 45 items passed, 244 s
   PASS  corners      12 of 12 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  macros       11 of 11 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 523 s
   PASS  exceptions   3 of 3 items passed, 523 s
   PASS  constrained  19 of 19 items passed, 524 s
   PASS  sdc          21 of 21 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 570 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  rtl          6 of 6 items passed, 639 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  routing      6 of 6 items passed, 767 s
   PASS  lvs          11 of 11 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1791 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  size         2 of 2 items passed, 27 s
   OPEN  gatesim      12 of 13 items passed, 171 s
   SIGNOFF PARTIAL cfr_ihp (not signed off): 3 passed; open: gatesim; not run: lock, coverage, mutants, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The reference's only open item is the gate-level run on a final netlist, which the reference does not have; it stands
in ``signoff/pending``.

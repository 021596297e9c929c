011: release 1.0 from a clean checkout
======================================

A fresh clone of main at commit 5e9f555 ran ``make signoff`` with no build folder: both syntheses, the layout to GDS,
the own checks, the hand-off views and their check, the whole sign-off of ``cfr`` and the reference's checks of
``cfr_ihp``, in 39 minutes at eight layout threads. Sign-off compared its figures with ``runs/signoff.csv``, which
run 010 wrote, and the record check passed. The final DEF and GDS are byte for byte those of run 010's build. This
is release 1.0.

.. code-block:: text

   scan shift PASS: 9 chains, 21952 flops, 8 s
   reset X check PASS: cfr.v, 2 s
   reset X check PASS: final.v, 2 s
   PASS placement: 289643 components, 0 not placed
   PASS cells: 101615 placed cells against the ceiling of 172000
   PASS capture: 130 capture bits traced (130 with 3 flops), 0 faults; each through 3 flops on core_clk, buffers only between, every flop in a scan chain
   PASS kit mapping: 104 items, every wrapper, kit cell and macro pin in doc/kit_mapping.rst
   check_views: 0 failed (LEF, supply pins, netlists, six timing views, SPEF, SDC, scan chains, GDS)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  crossings    6 of 6 items passed, 201 s
   PASS  macros       11 of 11 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 311 s
   PASS  electrical   19 of 19 items passed, 312 s
   PASS  slack        45 of 45 items passed, 333 s
   PASS  corners      12 of 12 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 558 s
   PASS  exceptions   3 of 3 items passed, 565 s
   PASS  clocks       16 of 16 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 565 s
   PASS  sdc          21 of 21 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 579 s
   PASS  routing      6 of 6 items passed, 641 s
   PASS  power        4 of 4 items passed, 654 s
   PASS  rtl          6 of 6 items passed, 676 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1894 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 25 s
   PASS  size         2 of 2 items passed, 25 s
   OPEN  gatesim      12 of 13 items passed, 165 s
   SIGNOFF PARTIAL cfr_ihp (not signed off): 3 passed; open: gatesim; not run: lock, coverage, mutants, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The reference's only open item is its gate-level run on a final netlist, which the reference does not have; it
stands in ``signoff/pending``.

Timing
------

Worst slack in ns, extracted parasitics, 5% OCV, with the SRAMs' typical views scaled as the constraints state
(estimates).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - ss 1.60 V 100 C
     - +0.330
     - +0.516
   * - func
     - tt 1.80 V 25 C
     - +2.338
     - +0.222
   * - func
     - ff 1.95 V -40 C
     - +2.779
     - +0.128
   * - shift
     - ss 1.60 V 100 C
     - +6.600
     - +0.518
   * - shift
     - tt 1.80 V 25 C
     - +7.923
     - +0.222
   * - shift
     - ff 1.95 V -40 C
     - +8.472
     - +0.128

Other results
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - README before this release (run 007)
     - run 010
     - run 011
   * - setup slack, func, ss
     - +0.294 ns
     - +0.330 ns
     - +0.330 ns
   * - hold slack, ff
     - +0.084 ns
     - +0.128 ns
     - +0.128 ns
   * - core_clk insertion, ss
     - 5.31 ns
     - 5.28 ns
     - 5.28 ns
   * - clock slew at register pins, typical
     - 84 ps
     - 122 ps
     - 122 ps
   * - placed cells
     - 102,872
     - 101,744
     - 101,744
   * - static IR drop
     - 0.48%
     - 0.46%
     - 0.46%
   * - power on the workload, tt
     - 317.7 mW
     - 312.8 mW
     - 312.8 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - die area
     - 4,658,609 um2
     - 4,658,609 um2
     - 4,658,609 um2 (goal at most 4,658,700)

IR drop is the larger of the two rails, with the block fed at the west and east ends of its met5 straps and the
SRAMs counted at the specification's 8 and 6 mW. LVS compared the extracted GDS with the final netlist, the SRAMs as
the kit's black boxes.

What was not run
----------------

A fresh clone of commit d9e99a4 (this record's figures and the release documents on top of the release commit) ran
``bash .ci/run`` with ``CI=true`` and an empty HOME: 11 passed, 0 failed in 12 minutes (sign-off's lock, design,
bench, coverage and mutants 285 s, both syntheses 22 s, the flow to the final views 116 s, the floorplan check,
--early on both levels 125 s, the equivalence of the final netlist 28 s, the own checks 21 s, the hand-off views
and their check 46 s). The commits after it change documents only.

013: release 1.1 from a clean checkout
======================================

A fresh clone of main at commit df64793 ran ``make signoff`` with no build folder, in 68 minutes at eight layout
threads. It built and signed off release 1.0 first (both syntheses, the layout to GDS, the own checks, the hand-off
views and their check, the whole sign-off of ``cfr`` and the reference's checks), then release 1.1 on release 1.0's
database: the patched copy and its syntheses on both kits, the ECO stage, the final views, the frozen table, the
floorplan and scan check, the own checks, the hand-off views with the supply labels and their check, the whole
sign-off of ``cfr_eco1`` and the reference's checks of ``cfr_ihp_eco1``. Both record checks passed against
``runs/signoff.csv``. The final DEF and GDS of both releases are byte for byte those of the working build (runs 010
and 012), and so are the ECO's figures (227 cells added, 42 removed, none resized or moved). This is release 1.1.

.. code-block:: text

   scan shift PASS: 9 chains, 21952 flops, 11 s
   reset X check PASS: final.v, 4 s
   PASS cells: 101615 placed cells against the ceiling of 172000
   check_views: 0 failed
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL cfr_ihp (not signed off): 3 passed; open: gatesim; ...
   eco1: 227 cells added, 42 removed, 0 resized, 0 moved, fill placed again (493 start fill cells changed)
   PASS chains: chain 2 on core_clk, 2734 flops
   PASS chains: chain 5 on core_clk, 2734 flops
   scan shift PASS: 9 chains, 21954 flops, 6 s
   reset X check PASS: final.v, 2 s
   PASS cells: 101800 placed cells against the ceiling of 172000
   check_views: 0 failed
   PASS  frozen       7 of 7 items passed, 439 s
   PASS  slack        45 of 45 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  lvs          11 of 11 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cfr_eco1: 32 passed; not applicable: levels, faults
   OPEN  gatesim      12 of 13 items passed, 150 s
   SIGNOFF PARTIAL cfr_ihp_eco1 (not signed off): 3 passed; open: gatesim; ...

The open gate-level item of both references is the final-netlist run listed in ``signoff/pending``: the references
are synthesized only, so they have no final netlist to simulate.

A second fresh clone of df64793 ran ``bash .ci/run`` with ``CI=true`` and an empty ``HOME``: 16 passed, 0 failed,
in 16 minutes. Its steps for release 1.1 took 85 s (``--only lock,design,bench`` of both new configurations), 11 s
(synthesis), 36 s (the ECO stage through detailed routing), 47 s (equivalence of the ECO netlist with the release 1.1
RTL) and 15 s (floorplan and scan check), and its ECO DEF is byte for byte run 012's.

The figures are run 012's, which the record check compared: setup +0.332 ns (func, ss), hold +0.129 ns (ff), shift
setup +5.94 ns, 101,929 placed cells, 312.8 mW, IR drop 0.46%. Nothing failed. What run 012's record lists as
unchecked or open stays so.

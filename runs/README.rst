Runs
====

Each row is one run of the flow on the full-size block (G = 3, ten SRAMs). Timing is the functional mode at the slow
corner (ss, 1.60 V, 100 C) with ideal clocks and placement parasitics unless the stage says otherwise, with 0.28 ns of
setup uncertainty and 5% OCV. Cell area counts standard cells without fill and taps. Overflow counts the gcell edges
over capacity that global routing leaves before detailed routing, unless the row says otherwise. A record of each run
that decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - cell area (mm2)
     - record
   * - 001
     - a5ede68
     - synthesis
     - -0.60 (estimate)
     -
     -
     -
     -
     - 90,338
     - 1.06
     - :doc:`001-first-synthesis`
   * - 002
     - a5ede68
     - placement
     - -2.34
     - -203.4
     - 0.27
     -
     -
     -
     - 1.42
     - :doc:`002-first-placement`
   * - 003
     - 35ebb11
     - placement
     - +0.28
     - 0.0
     - 0.27
     -
     -
     -
     - 1.18
     - :doc:`002-first-placement`
   * - 004
     - bb43b3c
     - placement
     - +0.366
     - 0.0
     -
     -
     -
     - 89,189
     - 1.15
     - :doc:`004-pipelining`
   * - 005
     - bb43b3c
     - GDS
     - +0.610 (routed)
     - 0.0
     - +0.131 (fast)
     - 58 (edges short of tracks during global routing)
     - 0
     -
     - 1.29
     - :doc:`005-route-to-gds`
   * - 006
     - c27fd29
     - whole sign-off, FAIL (rtl, crossings, drc, record)
     - +0.538 (sign-off)
     - 0.0
     - +0.107 (sign-off)
     - not recorded
     - 8 (npc.2)
     - 101,062
     - 1.26
     - :doc:`006-first-signoff`
   * - 007
     - 7f8fd71
     - whole sign-off, PASS
     - +0.294 (sign-off)
     - 0.0
     - +0.084 (sign-off)
     - 46
     - 0
     - 102,872
     - 1.26
     - :doc:`007-signoff-pass`
   * - 008
     - b26ecdf
     - clean clone: CI, make signoff, PASS
     - +0.294 (sign-off)
     - 0.0
     - +0.084 (sign-off)
     - 46
     - 0
     - 102,872
     - 1.26
     - :doc:`008-clean-rebuild`
   * - 009
     - 39295a7 (trials on the working tree)
     - GDS, ten trials of the clock tree, hold margins, address regions and routing settings
     - +0.300 (flow, 009i)
     - 0.0
     - +0.133 (flow, fast, 009i)
     - 0 (009i; 4 to 216 in the others)
     - 0
     - 101,742 (009i)
     - 1.26
     - :doc:`009-closure`
   * - 010
     - 39295a7
     - whole sign-off, PASS
     - +0.330 (sign-off)
     - 0.0
     - +0.128 (sign-off)
     - 0
     - 0
     - 101,744
     - 1.26
     - :doc:`010-closure-signoff`
   * - 011
     - 5e9f555
     - release 1.0: clean checkout, make signoff, PASS
     - +0.330 (sign-off)
     - 0.0
     - +0.128 (sign-off)
     - 0
     - 0
     - 101,744
     - 1.26
     - :doc:`011-release`
   * - 012
     - df64793
     - release 1.1: ECO on release 1.0's database, whole sign-off of ``cfr_eco1`` with --record, PASS
     - +0.332 (sign-off)
     - 0.0
     - +0.129 (sign-off)
     - 8 and 9 over the adjusted capacity, with free tracks (ECO's incremental routing)
     - 0
     - 101,929
     - 1.26
     - :doc:`012-eco-release-1-1`
   * - 013
     - df64793
     - release 1.1: clean checkout, make signoff, PASS for ``cfr`` and ``cfr_eco1``
     - +0.332 (sign-off)
     - 0.0
     - +0.129 (sign-off)
     - as run 012
     - 0
     - 101,929
     - 1.26
     - :doc:`013-release-1-1`
   * - 014
     - working tree after 7a0014b
     - release 1.2 clock trials: taps and region trees four ways, and the tree builder below a held trunk (clock tree
       stage)
     - see record
     -
     -
     - 48 (trial A2), 0 (trial Z)
     -
     - 98,700 to 99,700 logic cells after the tree
     -
     - :doc:`014-clock-distribution`
   * - 015
     - working tree after 7a0014b
     - release 1.2 power trials, each to the final layout with sign-off's power, slack and electrical checks
     - -0.090 to +0.503 (sign-off)
     - 0.0
     - +0.09 to +0.13 (sign-off)
     - 0
     - 0
     - about 102,000
     -
     - :doc:`015-power-recovery`
   * - 016
     - c2c07f3, e83f04b
     - release 1.2: whole sign-off of ``cfr_r12`` with --record, then a clean checkout's make signoff: PASS for
       ``cfr`` and ``cfr_eco1``, OPEN for ``cfr_r12`` on the listed power goal (306.1 mW)
     - +0.377 (sign-off)
     - 0.0
     - +0.097 (sign-off)
     - 0
     - 0
     - 102,010
     - 1.25
     - :doc:`016-release-1-2`
   * - 017
     - working tree after 2870015 to 7c87000
     - release 1.3 spare plans, each to the final layout with the spare check; sign-off's equivalence checks on the
       first routed layout with spare cells
     - +0.154 to +0.555 (flow, final)
     - 0.0
     - +0.13 (flow, final)
     - 0 to 2
     - 0
     - 101,500 to 105,600
     -
     - :doc:`017-spare-cells`
   * - 018
     - working tree after 2870015 to d2fd2c3
     - release 1.3 clock trunk trials: cause of the deeper tree, four fixes of the every-pin slew, split of slow leaf
       nets; clock tree stage or final layout with the clock figures
     - +0.43 to +0.56 (final, sign-off's clock and slack checks)
     - 0.0
     - +0.11 (sign-off)
     - 0
     - 0
     - about 104,000
     -
     - :doc:`018-clock-trunk`
   * - 019
     - 8fb6e27, ad0fd12
     - release 1.3: whole sign-off of ``cfr_r13`` with --record, then a clean checkout's make signoff
     - +0.427 (sign-off)
     - 0.0
     - +0.117 (sign-off)
     - 0
     - 0
     - 105,587
     - 1.27
     - :doc:`019-release-1-3`
   * - 020
     - 9176e5f (reads run 019's layout)
     - release 1.3's register skew: per-sink arrivals at the clock tree stage and routed, slow corner without derates
     - 
     - 
     - 
     - 
     - 
     - 105,587
     -
     - :doc:`020-register-skew`
   * - 021
     - working tree after 6542959
     - release 1.4 timing study on release 1.3's routed layout (its extraction and the functional SDC)
     - +0.488 before and after; flags +1.63 and +1.70 (study)
     - 0.0
     -
     -
     -
     - 105,587
     -
     - :doc:`021-drop-timing-study`
   * - 022
     - b731985
     - sign-off's equiv and rtl on the first routed layout of release 1.4
     -
     -
     -
     -
     -
     - 105,587
     -
     - :doc:`022-first-equivalence`
   * - 023
     - working tree after 6542959 to b731985
     - release 1.4 wiring trials on release 1.3's database, through release 1.3's final stage
     - +0.416 (flow, final)
     - 0.0
     - +0.107 (flow, ff)
     - 0 (routing stops on overflow)
     - 0
     - 105,587
     -
     - :doc:`023-metal-only-change`
   * - 024
     - 2ca623c, 6a1fdb0
     - release 1.4: whole sign-off of ``cfr_r14`` with --record, then a clean checkout's make signoff
     - +0.427 (sign-off)
     - 0.0
     - +0.117 (sign-off)
     - 0
     - 0
     - 105,587
     - 1.27
     - :doc:`024-release-1-4`
   * - 025
     - b8dc1b5
     - sign-off's power check on release 1.4 over the stretch in which both stages run, and its split
     -
     -
     -
     -
     -
     - 105,587
     -
     - :doc:`025-power-window`
   * - 026
     - 8d0bd80
     - clock-gate proofs on release 1.4's RTL, enable proofs and mutants of release 1.5's change
     -
     -
     -
     -
     -
     -
     -
     - :doc:`026-gate-proofs`
   * - 027
     - working tree after 21c94de to 66b1567
     - release 1.5 clock trials, floorplan to the final stage
     - +0.227 to +0.556 (flow, final)
     - 0.0
     - +0.097 to +0.11 (flow, ff)
     - 0
     - 0
     -
     -
     - :doc:`027-clock-trials-r15`
   * - 028
     - 21c94de
     - sign-off's equiv and rtl on the first routed layout of release 1.5
     -
     -
     -
     -
     -
     -
     -
     - :doc:`028-first-equivalence-r15`
   * - 029
     - 572f5b5, 66b1567
     - release 1.5: whole sign-off of ``cfr_r15`` with --record (FAIL on one port buffer, then OPEN on the listed
       power goal)
     - +0.617 (sign-off)
     - 0.0
     - +0.097 (sign-off)
     - 0
     - 0
     - 105,347
     - 1.27
     - :doc:`029-release-1-5-record`
   * - 030
     - 4fd370c (reach), cdefac1 (second pass)
     - release 1.5: spare reach at the goal on the first pass, second spare pass and two clock trials, floorplan to
       the final stage
     - +0.441 (sign-off, second pass)
     - 0.0
     - +0.113 (sign-off)
     - 0
     - 0
     - 107,166
     - 1.28
     - :doc:`030-spare-second-pass-r15`
   * - 031
     - cdefac1
     - release 1.5 second pass: whole sign-off of ``cfr_r15`` with --record (OPEN on the listed power goal)
     - +0.441 (sign-off)
     - 0.0
     - +0.113 (sign-off)
     - 0
     - 0
     - 107,166
     - 1.28
     - :doc:`031-release-1-5-second-pass-record`
   * - 032
     - 0c93551
     - clean checkout: ``make signoff`` of releases 1.0 to 1.5 and CI
     - +0.441 (sign-off, release 1.5)
     - 0.0
     - +0.113 (sign-off)
     - 0
     - 0
     - 107,166
     - 1.28
     - :doc:`032-clean-checkout-r15`
   * - 033
     - 72b6f13
     - CI of e4128ed on a full disk (failed) and from a clean clone (passed); release 1.5's power over the whole run
     - +0.441 (sign-off, release 1.5)
     - 0.0
     - +0.113 (sign-off)
     - 0
     - 0
     - 107,166
     - 1.28
     - :doc:`033-disk-and-whole-run-power`
   * - 034
     - a30dc55
     - CI in lanes from clean clones: 41 passed in 1,133 s (411ed92), 40 passed in 1,122 s (a30dc55)
     - +0.441 (sign-off, release 1.5)
     - 0.0
     - +0.113 (sign-off)
     - 0
     - 0
     - 107,166
     - 1.28
     - :doc:`034-ci-lanes`
   * - 035
     - eeb959b
     - release 1.5 clock trials again to the route stage with per-sink tables (both dropped)
     - +0.327, +0.063 (route stage)
     - 0.0
     - +0.098, +0.101 (route stage, ff)
     - 0
     - 0
     -
     -
     - :doc:`035-clock-trials-per-sink`
   * - 036
     - 9b99eb0
     - shift constraints time ``scan_en``: release 1.5's whole sign-off with --record, the constraint checks of
       releases 1.0 to 1.4 with --record; layouts byte for byte
     - +0.441 (sign-off, release 1.5)
     - 0.0
     - +0.113 (sign-off, release 1.5); ``scan_en`` +0.207 (shift, ff)
     - 0
     - 0
     - 107,166
     - 1.28
     - :doc:`036-scan-enable-timing`

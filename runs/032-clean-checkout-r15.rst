032: a clean checkout of release 1.5
====================================

``make signoff`` and CI, each from a clean clone of commit 0c93551 (release 1.5) with an empty build folder.

make signoff
------------

``make signoff`` from a clean clone of 0c93551 (271 min, exit 0; CI's clean clone ran beside it from its
41st to its 98th minute):

.. code-block:: text

   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL cfr_ihp (not signed off): 3 passed; open: gatesim
   SIGNOFF PASS cfr_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PARTIAL cfr_ihp_eco1 (not signed off): 3 passed; open: gatesim
   SIGNOFF OPEN cfr_r12 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF OPEN cfr_r13 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF OPEN cfr_r14 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF PARTIAL cfr_ihp_r14 (not signed off): 3 passed; open: gatesim
   SIGNOFF OPEN cfr_r15 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF PARTIAL cfr_ihp_r15 (not signed off): 3 passed; open: gatesim

Every record check passed, 17 of 17 items in each of the six whole sign-offs; ``cfr_r15``'s now compares with run
031's figures; its frozen check held ports, pins, pin order and outline to release 1.4's
final DEF. The goals of ``cfr_r12`` to ``cfr_r15`` are open only on their listed power. The own checks and the hand-off
views with their check of all six layouts, and the floorplan, scan, trunk, spare and spare-use checks that ``make
signoff`` runs for releases 1.1 to 1.5, passed but their listed rows (release 1.5: the trunk leg, the starting utilization and three spare reach misses); ``make
r15-compare-lef``, the gate proofs and the 44 mutants of release 1.5's change (44 caught) passed. The clock targets
ran on releases 1.2 to 1.5 and missed only on listed rows (release 1.5: branches, insertion, levels, offset, power,
skew, tree slew); release 1.1's clock figures are reported without targets. The IHP references passed design, bench and size, with their listed gate-level row.

Final DEF and GDS (sha256, first eight digits):

.. code-block:: text

   release 1.0  4d9d675a  2d5944a1
   release 1.1  2fcf2cb2  63ab837f
   release 1.2  40038894  14848183
   release 1.3  cd152620  4a9e3b72
   release 1.4  da86b435  db7a66f5
   release 1.5  993e3ff0  666dd43d

Releases 1.0 to 1.4 are byte for byte those of run 024, and release 1.5's are those of run 031's record build.

CI
--

A clean clone of 0c93551 ran ``bash .ci/run`` with ``CI=true`` and an empty ``HOME``: 39 passed, 0 failed, in 57 min
35 s. It ran beside ``make signoff`` above, so its time is no measurement of CI; run 029's 35 min 10 s with nothing
else running stands, over the 30 minutes that CI aims at. Release 1.5's steps: ``r15-signoff-ci`` 109 s,
``r15-gate-proofs`` 36 s, ``r15-enable-proofs`` 8 s, ``r15-mutants`` 388 s (44 of 44 caught), ``r15-early`` 108 s,
``r15-equiv`` 47 s, ``r15-check-floorplan`` 35 s (0 failed, listed: utilization; the spare check passed but its
three listed reach misses); ``ci-layouts`` took 839 s, with release 1.5's layout built on four threads to the same
DEF as the eight-thread build (993e3ff0). No check was dropped.

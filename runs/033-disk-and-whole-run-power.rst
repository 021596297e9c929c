033: CI on a full disk, and release 1.5's power over the whole workload
=========================================================================

CI of e4128ed
-------------

CI of commit e4128ed (the last of release 1.5's documents) ended after 969 s with exit code 1: 7 passed, 32 failed.
The first six steps passed (``check-tools``, ``signoff-ci``, the three syntheses); in ``ci-layouts`` the layout
stages stopped on writing their databases, and every later step failed on the missing layouts:

.. code-block:: text

   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
   make[1]: *** [flow/r15.mk:34: build/cfr_r15/pnr/eco.odb] Error 1
   FAIL r15-check-floorplan 12 s
   7 passed, 32 failed

The disk held 13 GB free. Cached build folders of earlier clean-checkout runs and of a second working copy (106 GB
under the cache folder) had filled it; a clean CI run writes 26 GB into its build folder (measured below). Those
folders were deleted and the cache kept one full build of releases 1.0 to 1.5 (that of run 032), which left 72 GB
free. Nothing in the project changed for this. ``.ci/run`` now prints the free space before its first step (since
commit 411ed92), so that a full disk is seen at once.

A clean clone of e4128ed then ran ``bash .ci/run`` with ``CI=true`` and an empty ``HOME``: 39 passed, 0 failed, in
2,973 s (49 min 33 s), exit 0, with a build folder of 26 GB at the end. For its first ten minutes sign-off's power
check below and the dry runs of the lane check (run 034) ran beside it, so its time is no measurement of CI. Its
steps' times (s), in order:

.. code-block:: text

   check-tools 6, signoff-ci 310, synth 23, synth-ihp 26, eco1-synth 22, ci-layouts 403, final 24,
   check-floorplan 14, early 171, equiv 40, checks 35, handoff 62, eco1-signoff-ci 94, eco1-layout 49,
   eco1-equiv 64, eco1-check-floorplan 21, r12-signoff-ci 34, r12-early 88, r12-equiv 44, r12-check-floorplan 26,
   r13-signoff-ci 35, r13-early 94, r13-equiv 44, r13-check-floorplan 40, r14-signoff-ci 118, r14-mutants 36,
   r14-route 93, r14-early 125, r14-final 41, r14-equiv 68, r14-check-floorplan 47, r15-signoff-ci 115,
   r15-gate-proofs 32, r15-enable-proofs 11, r15-mutants 342, r15-early 90, r15-equiv 42, r15-check-floorplan 37

Release 1.5 over the whole workload
-----------------------------------

Release 1.5's locked limits take power from stage 2's enable (119,666 ns) to the end; releases 1.2 to 1.4 were
judged over the whole run, in which both stages run only in the last 2,134 of 15,000 core cycles. Sign-off refuses
a second value for the window in a configuration that includes the limits, so ``make r15-power-whole`` writes
release 1.5's configuration again into the build folder with the limits' window line left out and runs the power
check alone on release 1.5's final layout (the record build, DEF 993e3ff0), then splits it beside the window's run
of ``make signoff`` (run 032) with ``scripts/power_split.py``'s groups:

.. code-block:: text

   signoff run build/r15/whole/cfr_r15.toml --only power --out build/signoff/cfr_r15.whole
   PASS  power        4 of 4 items passed, 437 s
   figures: power_mw=289.51

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - group
     - release 1.4, whole run (run 024)
     - release 1.5, whole run
     - release 1.4, both stages (run 025)
     - release 1.5, both stages (run 031)
   * - registers
     - 101.50
     - 102.79
     - 115.46
     - 116.80
   * - combinational
     - 50.18
     - 49.02
     - 60.59
     - 59.76
   * - clock network
     - 41.82
     - 42.96
     - 47.52
     - 49.25
   * - macros (Liberty, fixed)
     - 116.69 (48.69, 68.00)
     - 94.75 (26.75, 68.00)
     - 116.52 (48.52, 68.00)
     - 100.18 (32.18, 68.00)
   * - total
     - 310.19
     - 289.51
     - 340.09
     - 325.99

Over the whole run release 1.5 takes 20.7 mW less than release 1.4, against 14.1 mW less over the window. The
pulse-table port gates give the difference: the SRAMs' Liberty power falls by 21.9 mW over the whole run and by
16.3 mW over the window, since the stage 2 tables sit idle for 86% of the run (0.36, 0.29 and 0.18 mW over the whole
run against 2.25, 1.69 and 0.95 mW over the window for its three tables). Registers and the clock network take 1.3
and 1.1 mW more than release 1.4's over the whole run, as over the window; 15,214 flops on the ungated ``core_clk``
take 96.3 mW of the registers' 102.8 mW. The split's sums match sign-off's figures in every group.

The whole-run figure, 289.5 mW, is below 300 mW, but it is not the locked measure: as the design review's DR-28
foresaw, gates that stop the pulse-table ports while stage 2 is disabled pass a whole-run goal with nothing saved
in full operation. ``cfr_r15`` is judged over the window, where it takes 326.0 mW and stays listed. The build folder's configuration is checked before it is written:
the rule stops unless the limits hold exactly one window line and the configuration includes the limits in the
expected form (seen to stop on a copy of the limits without that line).

Not checked: the IR drop over the whole run (the power check alone was run); the power of the first spare pass over
the whole run.

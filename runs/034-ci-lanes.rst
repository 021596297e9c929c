034: CI in lanes
================

CI ran its steps one after another and took 35 min 10 s from a clean clone with nothing else running (run 029),
over the 30 minutes that it aims at. Most steps depend only on the syntheses, the patched source copies and the four
layouts that ``ci-layouts`` builds, and each release's later steps on that release's files alone, so the steps now
run in lanes (``Makefile``, CI section):

- the first lane: ``check-tools``, the three syntheses and ``ci-layouts``, which builds the four layouts on four
  threads each and, beside them, the patched source copies and bench cases of releases 1.1, 1.4 and 1.5;
- beside it: ``ci-lanes`` (below) and ``signoff-ci``, which read only the sources;
- then eight lanes, one for each release's steps in their old order (releases 1.0, 1.1, 1.2 and 1.3; release 1.4's
  sign-off checks and mutants, and its change on release 1.3's layout; release 1.5's sign-off checks, proofs and
  mutants, and its layout checks), at most five at a time, the longest first.

No check was dropped or changed; every step still writes its own log and result line, and ``make ci`` now also fails
when the results do not hold one line for each step (seen failing on a list of one step against three results).

The lane check
--------------

``scripts/ci_lanes.py`` (``make ci-lanes``, a CI step) copies the tracked files to an empty folder and has make
print there, without running them, the commands that every step would run from an empty build folder. The first
lane's commands are taken out of the others', and a command that two lanes would both run fails the check; stamp
updates and folder creation are left out, since a stamp is rewritten only when its inputs change and the stage
behind it brings its own command. On the lanes as committed it passes (first lane 123 commands; the other lanes 3
to 35 own commands each). With release 1.4's early check moved from its layout lane into its sign-off lane
(``CI_LANE_r14="r14-signoff-ci r14-mutants r14-early"``) it fails on 7 commands, the change's routing and its
checks, that both lanes would run.

What the check does not see: a step that reads a file which another lane writes without naming it as a make
prerequisite. Both CI runs below passed with the lanes. Every file that the mutant scripts of releases 1.4 and 1.5
open for writing lies in their own output folder, so a fault is never written into the patched copies that other
lanes read (read in both scripts; no other script was read for this).

Runs
----

Each from a clean clone with ``CI=true``, an empty ``HOME`` and nothing else running; the machine has 15 cores.

.. list-table::
   :header-rows: 1

   * - commit
     - lanes
     - result
     - time
     - peak load (one-minute mean)
   * - 411ed92
     - bench cases as a step of their own after the syntheses (160 s), then all eight lanes at once
     - 41 passed, 0 failed
     - 1,133 s (18 min 53 s)
     - 33.5
   * - a30dc55
     - bench cases beside the layouts (first lane 527 s), then at most five lanes at a time
     - 40 passed, 0 failed
     - 1,122 s (18 min 42 s)
     - 36.3
   * - c9ccf5c
     - as a30dc55 (later commits add documents, trial targets and the whole-run power target)
     - 40 passed, 0 failed
     - 1,125 s (18 min 45 s)
     - not sampled
   * - fb2102a, trial
     - as committed, but at most three lanes at a time (the clone's ``CI_LANE_JOBS`` set to 3, not committed)
     - 40 passed, 0 failed
     - 1,440 s (24 min 0 s)
     - 30.4

The first two are under the 30 minutes, against 35 min 10 s in one line (run 029) and 49 min 33 s for the clean clone of
e4128ed that ran beside other work (run 033). At most five lanes did not lower the peak load: the sign-off checks,
equivalence checks and mutant runs start threads of their own, so the load stays over the core count while the
lanes run, and the steps take longer there than alone (``r15-mutants`` 410 s against 342 s in run 033). Three
lanes at a time still peaked at 30.4 and took 5 minutes longer, so the peaks come with single steps' own threads and
five lanes stay. The longest
path is the first lane and then release 1.5's proofs and mutants (530 s); release 1.4's short lane ran last. Memory
peaked at 19.7 GB of 47 GB, and the build folder grows to 26 GB as before.

Step times of the a30dc55 run (s), in the order in which they ended:

.. code-block:: text

   check-tools 7, synth 18, ci-lanes 36, synth-ihp 20, eco1-synth 20, signoff-ci 355, ci-layouts 462, final 24,
   r13-signoff-ci 34, check-floorplan 15, eco1-signoff-ci 60, r15-signoff-ci 67, r14-route 100, r15-gate-proofs 41,
   r15-enable-proofs 12, eco1-layout 64, r13-early 99, r13-equiv 54, eco1-equiv 87, early 195,
   r13-check-floorplan 52, eco1-check-floorplan 31, r14-early 144, equiv 64, r12-signoff-ci 53, r14-final 58,
   checks 53, r15-early 138, r14-equiv 100, r12-early 129, r15-equiv 62, handoff 115, r14-check-floorplan 64,
   r12-equiv 57, r15-check-floorplan 50, r12-check-floorplan 33, r15-mutants 410, r14-signoff-ci 70,
   r14-mutants 30

Not tried: starting release 1.5's mutants before its sign-off checks and proofs, or release 1.4's short lane
earlier, which the longest path above suggests would save about a minute.

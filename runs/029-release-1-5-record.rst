029: sign-off's record run of release 1.5
=========================================

The whole sign-off of ``cfr_r15`` ran twice with ``--record`` on the layout of run 027's trials. The first attempt
(commit 572f5b5, trial 2's layout) ended ``SIGNOFF FAIL cfr_r15``, 29 passed, on one electrical item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 184 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_addr[1]

The placement stage's setup repair had removed the input buffer of ``reg_addr[1]`` with the other buffers that it
takes out. The placement stage now gives such a port a buffer again (commit 66b1567), the figures of that attempt
were not kept in ``runs/signoff.csv``, and the layout was built again (run 027's trial 6). The second attempt, on
commit 66b1567:

.. code-block:: text

   signoff run signoff/cfr_r15.toml --record
   PASS  electrical   19 of 19 items passed, 203 s
   PASS  slack        45 of 45 items passed, 210 s
   PASS  frozen       4 of 4 items passed, 356 s
   PASS  clocks       16 of 16 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 584 s
   PASS  power        4 of 4 items passed, 609 s
           note: activity is counted from 119666 to 139609 ns of the run's 139609
   PASS  ir           2 of 2 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  lvs          11 of 11 items passed, 1009 s
   PASS  drc          3 of 3 items passed, 1471 s
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=321.54 ... setup_slack_ns=0.61735 hold_slack_ns=0.097287 ...
   SIGNOFF OPEN cfr_r15 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

The open goal is the power with both stages running, listed in ``signoff/pending``. The frozen check held ports,
pins, pin order and outline to release 1.4's final DEF. The whole run took 24 minutes.

Power
-----

Sign-off's power check over the stretch in which both stages run, split by ``scripts/power_split.py`` (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4, whole run (run 024)
     - release 1.4, both stages running (run 025)
     - release 1.5, both stages running
   * - registers
     - 101.50
     - 115.46
     - 115.52
   * - combinational
     - 50.18
     - 60.59
     - 60.96
   * - clock network
     - 41.82
     - 47.52
     - 44.89
   * - macros (of it fixed)
     - 116.69 (68.00)
     - 116.52 (68.00)
     - 100.17 (68.00)
   * - total
     - 310.19
     - 340.09
     - 321.54

The twelve port gates took 16.35 mW out of the macros, the clock tree 2.6 mW. Release 1.5 was not run over the
whole workload. The static drop is 0.43% on VPWR, over the window.

Timing
------

Three worst setup paths at ss and hold paths at ff, func (``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

   1. +0.6173 ns  u_stage1.u_lane1.gen_generator[0].u_generator.active[7] to u_stage1.u_lane1.u_sum.sum_i[16];
                  clock skew -0.5668 ns
   2. +0.6323 ns  the same start to u_sum.sum_q[16]
   3. +0.6376 ns  the same start to u_sum.sum_q[17]
   hold 1. +0.0973 ns  reg_wdata[13] to u_registers.u_port.hold_data[13]
   hold 2. +0.0980 ns  reg_wdata[3] to hold_data[3]
   hold 3. +0.1012 ns  reg_wdata[9] to hold_data[9]

Release 1.4's worst setup path (stage 1 lane 0's subtractor to stage 2's detector, +0.427 ns with -1.325 ns of
clock skew) is gone from the worst; the worst now runs from a generator's valid bit into the generator sum, with
-0.567 ns of clock skew, since the generator's branch is gated and late. The worst hold paths are the register
port's holding registers, whose clock now comes through their new gate.

Clock
-----

``make r15-clock`` on the same layout, slow corner without derates (release 1.4 from run 024, release 1.2 from run
016):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
     - release 1.5
   * - levels, insertion
     - 13, 5.796 ns
     - 15, 6.180 ns
     - 12, 4.958 ns
   * - register skew
     - 0.306 ns
     - 0.776 ns
     - 0.421 ns
   * - gated branches against their reference
     - within 0.089 ns
     - up to 0.329 ns
     - seven of 43 late by 0.101 to 0.174 ns; all within 0.10 ns at ff
   * - slowest clock tree pin
     - 0.666 ns
     - 0.472 ns
     - 0.484 ns
   * - derated offset, setup at ss
     - 0.64 ns
     - 0.821 ns
     - 0.586 ns
   * - clock power
     - 38.8 mW (whole run)
     - 41.8 mW (whole run), 47.5 mW (both stages)
     - 44.9 mW (both stages)

Levels meet their target; skew, branches, tree slew, clock power, insertion and offset miss and are listed under
``r15-clock`` with their causes. ``doc/layout_r15.png`` and ``doc/clock_r15.png`` show the layout and its clock
distribution.

Own checks on the same layout
-----------------------------

Scan shift through all nine chains (21,956 flops), four-state reset on the synthesized and routed netlists, the
targets and kit mapping (``make r15-checks``), the views (``check_views: 0 failed``) and ``make r15-compare-lef`` (0
failed; the pins' antenna statements differ) passed. The floorplan, scan and trunk checks passed but the listed
trunk leg, and the spare check passed but the listed reach of the sum logic (43 of its 1,950 cells beyond 71 um).
Three regions start above 60% at the first placement (centre 61.4%, south ends 62.5% and 63.0%), which ``make
r15-regions`` reports and no check fails. The own equivalence proved the routed netlist equal to release 1.5's RTL.

``make r15-spare-reach`` on this layout and its sign-off timing gives the reach at the +0.30 ns goal: south band 280
um, north band 178 um, side gaps 272 um, channels 121 um, centre 112 um, allocation 189 um, register file 102 to 130
um, sum logic none. Against it 8,350 centre cells, 73 channel cells and the register file lie beyond the plan's
groups; the second pass that places them again was not made.

Not checked
-----------

- ``make signoff`` from a clean checkout has not been run with release 1.5. ``cfr_ihp_r15`` ran alone with
  ``--only design,bench,size,gatesim``: design, bench and size passed (136,510 cells at synthesis) and the
  gate-level runs on a final netlist stay open on their listed row, as for the earlier references, since the
  reference is not laid out.
- The release 1.5 layout's power over the whole workload run was not measured.
- Sign-off's mutant draw left the same four survivors as releases 1.0 to 1.4 (verification notes). One of them,
  stage 2 table 2's port 0 select stuck at 1, now also keeps that port's new clock running; it still changes no
  function, and the enable proofs hold the select to its proved form (run 026). None of the draws fell on the
  lines that release 1.5's patch adds.

Clean checkout
--------------

CI: a clean clone of 65f4a37 ran ``bash .ci/run`` with ``CI=true``, an empty ``HOME`` and nothing else running: 39
passed, 0 failed, 35 min 10 s, over the 30 minutes that CI aims at (its limit is 180) and 15 minutes more than
release 1.4's run 024. Release 1.5's steps took 8 min 0 s of it: ``r15-signoff-ci`` 92 s, ``r15-gate-proofs``
24 s, ``r15-enable-proofs`` 5 s, ``r15-mutants`` 250 s, ``r15-early`` 45 s, ``r15-equiv`` 23 s,
``r15-check-floorplan`` 25 s; ``ci-layouts``, now four layouts on four threads each, took 291 s. No check was
dropped. The longest steps besides are ``signoff-ci`` (281 s, sign-off's own mutants and coverage) and the early
checks; running independent steps side by side is the way to bring CI back under 30 minutes, and was not tried.
The commit after 65f4a37 changes this record only.

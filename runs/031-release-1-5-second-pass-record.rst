031: sign-off's record run of release 1.5's second spare pass
=============================================================

The whole sign-off of ``cfr_r15`` ran with ``--record`` on the second spare pass's layout (run 030), built on 8
threads from commit cdefac1; the run took 36 minutes beside other work. Its figures replace run 029's in
``runs/signoff.csv`` (commit 3468b93).

.. code-block:: text

   signoff run signoff/cfr_r15.toml --record
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  frozen       4 of 4 items passed, 493 s     ports, pins, pin_order, outline: 0 changes
   PASS  clocks       16 of 16 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 705 s
   PASS  power        4 of 4 items passed, 765 s
           note: activity is counted from 119666 to 139609 ns of the run's 139609
   PASS  rtl          6 of 6 items passed, 829 s
   PASS  ir           2 of 2 items passed, 852 s     VPWR 0.4425 %, VGND 0.43483 %
   PASS  lvs          11 of 11 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 2110 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 325.99 (at most 300) [open: listed]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=325.99 setup_slack_ns=0.44115 hold_slack_ns=0.11328 ...
   SIGNOFF OPEN cfr_r15 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

Power
-----

Sign-off's power over the stretch in which both stages run, split by ``scripts/power_split.py`` (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4, whole run (run 024)
     - release 1.4, both stages (run 025)
     - release 1.5 first pass, both stages (run 029)
     - release 1.5, both stages
   * - registers
     - 101.50
     - 115.46
     - 115.52
     - 116.80
   * - combinational
     - 50.18
     - 60.59
     - 60.96
     - 59.76
   * - clock network
     - 41.82
     - 47.52
     - 44.89
     - 49.25
   * - macros (of it fixed)
     - 116.69 (68.00)
     - 116.52 (68.00)
     - 100.17 (68.00)
     - 100.18 (68.00)
   * - total
     - 310.19
     - 340.09
     - 321.54
     - 325.99

The port gates' 16.3 mW stays. The clock network, 1,454 buffers and inverters and 45 gates, takes 4.4 mW more than
the first pass's and 1.7 mW more than release 1.4's over the same stretch: the tree builder gave the second pass 16
levels where it gave the first 12, and 320 spare flops hang on the leaves where 183 did. Release 1.5 was not run
over the whole workload.

Timing
------

Three worst setup paths at ss and hold paths at ff, func (``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

   1. +0.4412 ns  u_stage1.gen_table[1].u_table.u_macro (dout0[9]) to
                  u_stage1.u_lane0.gen_generator[1].u_generator.tap_data[9]; clock skew -0.3773 ns
   2. +0.5623 ns  the same port to tap_data[27]; clock skew -0.3876 ns
   3. +0.5825 ns  u_registers.u_file.table_wait to u_stage2.gen_table[2].u_table.u_macro/addr0[1], 14 stages;
                  clock skew -0.3698 ns
   hold 1. +0.1133 ns  reg_addr[10] to u_registers.u_port.hold_address[10]
   hold 2. +0.1143 ns  reg_wdata[22] to hold_data[22]
   hold 3. +0.1169 ns  reg_wdata[24] to hold_data[24]

The worst setup path now starts at a pulse-table port whose gated clock is late against its read registers (stage
1 table 1's port 0, +0.101 ns in the clock figures), so the read has 0.38 ns less than its half cycle. The worst
hold paths are still the register port's holding registers, behind their gate.

Clock
-----

``make r15-clock`` on the same layout, slow corner without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 016)
     - release 1.4 (run 024)
     - release 1.5 first pass (run 029)
     - release 1.5
   * - levels, insertion
     - 13, 5.796 ns
     - 15, 6.180 ns
     - 12, 4.958 ns
     - 16, 5.278 ns
   * - register skew
     - 0.306 ns
     - 0.776 ns
     - 0.421 ns
     - 0.475 ns
   * - gated branches against their reference
     - within 0.089 ns
     - up to 0.329 ns
     - seven of 43 late by 0.101 to 0.174 ns
     - eight of 43 off by 0.100 to 0.262 ns at ss, one by 0.115 ns at ff
   * - slowest clock tree pin
     - 0.666 ns
     - 0.472 ns
     - 0.484 ns
     - 0.497 ns (``reg_clk`` 0.329 ns)
   * - derated offset, setup at ss
     - 0.64 ns
     - 0.821 ns
     - 0.586 ns
     - 0.544 ns
   * - clock power
     - 38.8 mW (whole run)
     - 41.8 mW (whole run), 47.5 mW (both stages)
     - 44.9 mW (both stages)
     - 49.3 mW (both stages)

Every clock target misses and is listed under ``r15-clock`` with its cause. Run 020's per-sink tables (``make
r15-skew-paths``) give 0.380 ns of skew when the tree was built, 0.508 ns once routed and 0.475 ns at the final
stage; the three tree nets driven from the south row's middle channel have 63 registers below them, which routing
and the ECO rounds moved by 0.038 ns against 0.048 ns for the rest. ``doc/layout_r15.png``, ``doc/clock_r15.png``
and ``doc/spares_r15.png`` show the layout, its clock distribution and its spare groups.

Own checks on the same layout
-----------------------------

Scan shift through all nine chains, four-state reset on the synthesized and routed netlists, the targets and kit
mapping (``make r15-checks``, ``targets: 0 failed``), the views (``check_views: 0 failed``; mean register latency
4.760 / 2.627 / 1.750 ns for ``core_clk`` and 2.285 / 1.249 / 0.826 ns for ``reg_clk`` at ss, tt and ff), ``make
r15-compare-lef`` (0 failed; 487 pins' antenna statements differ) and the own equivalence passed. The floorplan
check failed on the starting utilization, 0.5753 against 0.56 +- 0.015, and passes with that row listed; the scan
and trunk checks passed but the listed trunk leg; the spare check passed but its three listed reach misses (run 030).
The gate proofs, enable proofs and the 44 mutants of the change (all caught) ran on the same commit.

Not checked
-----------

- ``make signoff`` from a clean checkout is run 032.
- The second pass's power over the whole workload run was not measured.
- Sign-off's mutant draw did not land on the new RTL lines; the project's 44 faults of the change cover them.
- The study's wire estimates were not compared net by net with extraction.

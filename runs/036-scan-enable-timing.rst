036: scan_en timed in the shift mode
====================================

Cause
-----

A full-scan test lowers ``scan_en`` before each capture edge and raises it again for the unload, so each change must
be timed at the shift clock to every scan enable and every clock-gate test enable. No sign-off mode did that. The
functional constraints hold ``scan_en`` at 0 and the shift constraints held it at 1, both by case analysis, so the
shift mode's 10 ns input delays on ``scan_en`` applied to a constant, and no path from the port was timed in either
mode. The layout flow leaves ``scan_en`` free in its one mode and cuts its setup paths, with a reason that was untrue
("static in both sign-off modes, and shift times its paths at 40 ns"). The layout builds the ``scan_en`` tree by
slew, load and fanout repair, plus the hold repair of that free mode against ``core_clk``; nothing reported its delay
or its hold at the ``reg_clk`` registers.

Fix
---

Commit 0345d5e changes the shift constraints of every release. They hold ``test_mode`` alone at 1 and leave
``scan_en`` free with its 10 ns budget against both clocks, so a shift mode path from ``scan_en`` ends at every scan
enable and clock-gate test enable of both domains, and the capture edge's functional paths are timed at 40 ns. The
two input delays describe one change of ``scan_en``; a register is timed against its own clock's delay, and the
paths against the other clock's delay keep only the shift period as a bound (set_max_delay -ignore_clock_latency with
set_false_path -hold). The layout-only false path now says that ``scan_en`` changes only in a scan test and that the
shift mode times it at 40 ns.

A first form cut the other clock's paths with two full false paths. ``signoff run --early`` on a scratch placement of
release 1.0 refused it:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: core_clk to reg_clk: no bound on the paths to u_reg_reset.u_hold/SCE,
           u_reg_reset.u_meta/SCE and 81 more; reg_clk to core_clk: no bound on the paths to
           u_capture.middle_data[0]$_DFF_P_/SCE, u_capture.middle_data[100]$_DFF_P_/SCE and 21898 more

With the bound in their place the early run passed (constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21).

The first whole sign-off of ``cfr_r15`` with the new constraints failed the crossing check in the shift mode:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
           fail unlisted/shift: 3743 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
           u_registers.u_port.u_acknowledge_sync.u_meta (reg_clk), core_rst_n (asynchronous) to
           u_stage2.u_lane1.write_address[8] (core_clk), reg_rst_n (asynchronous) to
           u_registers.u_file.u_port_reset_sync.u_meta (core_clk) and 1 more

With ``scan_en`` free, the check now searches the capture edge's functional paths in the shift mode, where
``test_mode`` bypasses the reset synchronizers. The resets' entry was limited to the functional mode. Commit 03dce47
gives every layout's configuration a shift-mode entry for both resets (scheme ``other``: a scan test holds both
resets high), which sign-off takes on its reason and prints as not verified; ``--only crossings`` then passed (9 of
9). That run was stopped there. The next two whole runs were killed by the kernel's out-of-memory handler, during DRC
and LVS, with sign-off's own process at 15 GB while two of the runs below ran beside it; the whole run below is the
fourth and ran alone.

Layouts
-------

Every stage was built from an empty build folder on this machine at commit 0345d5e (layouts on four threads, five
make jobs); the later commits of this run, up to 9b99eb0, change no build input. The final DEF and GDS of all six layouts are byte for byte those of their releases (sha256, first eight
digits):

.. code-block:: text

   release 1.0  4d9d675a  2d5944a1
   release 1.1  2fcf2cb2  63ab837f
   release 1.2  40038894  14848183
   release 1.3  cd152620  4a9e3b72
   release 1.4  da86b435  db7a66f5
   release 1.5  993e3ff0  666dd43d

The own checks, the hand-off views with their check, the floorplan, scan, trunk and spare checks, the equivalence
checks, the gate proofs and both mutant sets ran in that build (``make`` of the inputs that ``make signoff`` names for
each release) and passed but their listed rows; 44 of 44 of release 1.5's mutants were caught.

scan_en paths
-------------

``make r15-scan-enable-paths`` on release 1.5's final layout, sign-off's extraction of the run below, the shift mode:

.. code-block:: text

   with the constraints of 0c93551 (release 1.5), both corners
   scan_enable_paths: slow core_clk setup: no path from scan_en
   scan_enable_paths: slow core_clk hold: no path from scan_en
   scan_enable_paths: slow reg_clk setup: no path from scan_en
   scan_enable_paths: slow reg_clk hold: no path from scan_en
   (the same at the fast corner)

   with the committed constraints
   slow core_clk setup: 21916 endpoints (43 clock gates), worst slack 14.240 ns at
        u_stage2.u_lane1.u_flag_delay_read.gen_stages.stage[276][0]$_DFF_PN0_/SCE (tree 14.664 ns);
        21916 against the other clock's delay, worst 11.924
   slow core_clk hold: 21916 endpoints (43 clock gates), worst slack 0.851 ns
   slow reg_clk setup: 85 endpoints (2 clock gates), worst slack 17.767 ns; 85 against the other clock's delay,
        worst 13.256
   slow reg_clk hold: 85 endpoints (2 clock gates), worst slack 3.018 ns at u_reg_reset.u_meta/SCE
   fast core_clk setup: 21916 endpoints, worst slack 24.329 ns
   fast core_clk hold: 21916 endpoints (43 clock gates), worst slack 0.207 ns at
        u_stage1.gen_table[2].u_table.u_port0_gate.u_gate/SCE (tree 0.406 ns)
   fast reg_clk setup: 85 endpoints, worst slack 25.495 ns
   fast reg_clk hold: 85 endpoints (2 clock gates), worst slack 1.034 ns at u_reg_reset.u_meta/SCE

The worst hold path runs from the port through one ``buf_6`` and the three ``clkbuf_1`` that the layout's hold
repair put in front of stage 1's table 2 port gate (arrival 2.158 ns against 1.951 ns required). The tree to the
farthest scan enable is a chain of 25 repair buffers and inverters, 14.66 ns at the slow corner, which the 30 ns left
after the budget covers. The mode's own worst paths did not move: setup +5.869 ns and hold +0.495 ns at the slow
corner, setup +8.566 ns and hold +0.112 ns at the fast corner, with both constraint sets.

Sign-off
--------

Releases 1.0 to 1.4 ran the checks that read the constraints, each with ``--record`` and its own ``--out``, two at
a time:

.. code-block:: text

   signoff run signoff/NAME.toml --record --only
       lock,parasitics,sdc,constrained,exceptions,slack,corners,clocks,electrical,crossings,power
   SIGNOFF PARTIAL cfr (not signed off): 11 passed; not applicable: record; not run: design, bench, ...
   SIGNOFF PARTIAL cfr_eco1 (not signed off): 11 passed; ...
   SIGNOFF PARTIAL cfr_r12 (not signed off): 11 passed; ...
   SIGNOFF PARTIAL cfr_r13 (not signed off): 11 passed; ...
   SIGNOFF PARTIAL cfr_r14 (not signed off): 11 passed; ...

A first pass of ``cfr`` and ``cfr_eco1`` also named ``goals``, which ended in ``ERROR goals`` because the goals
need figures of checks that ``--only`` left out (bench, size, frozen); both ran again without it. The figures that
moved went into ``runs/signoff.csv``; the record check compares with them from now on.

.. list-table:: Figures before (``runs/signoff.csv`` of runs 024 and 031) and after
   :header-rows: 1

   * - configuration
     - timed endpoints
     - excepted endpoints
     - exceptions
     - shift setup, ss (ns)
     - shift hold, ff (ns)
   * - ``cfr``
     - 96,711 / 118,694
     - 11,650 / 99,582
     - 18 / 21
     - +6.600
     - +0.128
   * - ``cfr_eco1``
     - 96,723 / 118,708
     - 11,666 / 99,606
     - 18 / 21
     - +5.938
     - +0.129
   * - ``cfr_r12``
     - 96,724 / 118,709
     - 11,668 / 99,608
     - 18 / 21
     - +5.779
     - +0.097
   * - ``cfr_r13``
     - 96,724 / 118,709
     - 11,668 / 99,608
     - 18 / 21
     - +4.785
     - +0.117
   * - ``cfr_r14``
     - 96,736 / 118,723
     - 11,684 / 99,632
     - 18 / 21
     - +4.785
     - +0.117
   * - ``cfr_r15`` (whole run)
     - 96,766 / 118,767
     - 11,724 / 99,728
     - 18 / 21
     - +5.868
     - +0.113

The shift mode's setup slack at ss is the figure that the release notes give for releases 1.0 to 1.4 before the
change, and release 1.5's is the mode's worst with either constraint set above: the mode's worst path is a register
port crossing, not ``scan_en``. Its hold slack at ff equals the block's least hold
slack over both modes. The new endpoints (21,983 in release 1.0) are the scan enables and clock-gate test enables,
and the excepted endpoints grow by four times their number, once for each of the four new exceptions.

Release 1.5's whole sign-off ran alone with ``--record`` (66 minutes, 3,951 s of it to the end of DRC):

.. code-block:: text

   signoff run signoff/cfr_r15.toml --record
   PASS  crossings    9 of 9 items passed, 472 s
   PASS  slack        45 of 45 items passed, 551 s
   PASS  frozen       4 of 4 items passed, 830 s
   PASS  clocks       16 of 16 items passed, 1156 s
   PASS  constrained  19 of 19 items passed, 1157 s
   PASS  sdc          21 of 21 items passed, 1193 s
   PASS  lvs          11 of 11 items passed, 2243 s
   PASS  drc          3 of 3 items passed, 3951 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 325.99 (at most 300) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=325.99 setup_slack_ns=0.44115 hold_slack_ns=0.11328 timed_endpoints=1.1877e+05
            exceptions=21 excepted_endpoints=99728 ...
   SIGNOFF OPEN cfr_r15 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

Every check but the listed power goal passed, as in run 031, with the same setup (+0.441 ns), hold (+0.113 ns) and
power (325.99 mW). The clock check, which holds the registers on port paths near the mean arrival, passed with
``scan_en`` now a port path to every register in the shift mode (port skew 0.353 ns over its registers). The scan
enable report above reads this run's extraction.

CI
--

A clean clone of c4e894c (the commits after it change documents and ``runs/`` only) ran ``bash .ci/run`` with
``CI=true``, an empty ``HOME`` and nothing else running: 40 passed, 0 failed, in 1,985 s (33 min 5 s), against run
034's 1,125 s on the earlier machine. This machine is slower on the same work: release 1.5's whole sign-off took 66
minutes here against run 031's 36. No step was dropped.

Not run
-------

- ``make signoff`` from a clean checkout. The whole sign-off of releases 1.0 to 1.4 was not run again: their layouts
  are byte for byte those that run 032 signed off, so their layout, DRC, LVS, IR, power, bench and equivalence
  results stand from there. The checks that read the constraints were run on each, as above.
- The clock targets (``make r12-clock`` and the others) and the IHP references' checks were not run again.
- The crossing entry of the resets in the shift mode is taken on its reason; no bench run captures with a reset
  moving.

019: release 1.3
================

Release 1.3 is release 1.2's layout made again with spare cells (the specification's Release 1.3 section). We signed
it off with ``signoff run signoff/cfr_r13.toml --record`` on the working build of commit 8fb6e27: ``SIGNOFF FAIL
cfr_r13``, 30 checks passed and the goals check open only on the power goal (310.2 mW against 300 mW), which
``signoff/pending`` then listed. The figures below are that run's, and those of the project's own scripts on the
same layout (``make r13-clock``, ``make r13-check-spares``, ``make r13-handoff-report``, ``scripts/power_split.py``,
``scripts/worst_paths.py``).

Two earlier whole sign-offs did not stand. The first, on the build of d2fd2c3, failed the clock check at the
typical corner (153.6 ps against 150 ps at two registers of one leaf net, run 018) and was followed by the split of
slow leaf nets. The second, on the build of 7c87000, we stopped when the spare picture showed the groups of the sum
logic spread over up to 744 um (run 017, S4).

.. image:: ../doc/spares_r13.png
   :width: 600

The spare groups over the floorplan (``make r13-spare-picture``): the plan's 15 row areas, the 142 lattice groups
(squares) and the 53 groups beside the generator sum logic (circles).

.. image:: ../doc/clock_r13.png
   :width: 600

The clock distribution (``make r13-clock-picture``): the trunk of three ``clkbuf_16`` along the south corridor and
the tree builder's root net up to the middle, the tree above the leaves, the gate branches, the leaf nets and
``reg_clk``.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 400 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 407 s
   PASS  slack        45 of 45 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 188 s
   PASS  lvs          11 of 11 items passed, 919 s
   PASS  drc          3 of 3 items passed, 1386 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 310.18 (at most 300)
   SIGNOFF FAIL cfr_r13 (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

The frozen check holds the ports, pins, pin order and outline to release 1.2's final DEF, and the equivalence checks
compare the layout's netlist, spare cells included, with release 1.1's synthesized and RTL copies.
``make r13-compare-lef`` found release 1.3's abstract equal to release 1.2's but for the obstructions.

Clean checkout
--------------

``make signoff`` from a clean clone of ad0fd12 rebuilt and signed off all four layouts in 106 minutes (6,374 s,
exit 0):

.. code-block:: text

   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS cfr_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF OPEN cfr_r12 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF OPEN cfr_r13 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   spare check: passed, listed: reach:sum
   clock targets: missed and listed: insertion, levels, offset, power
   clock targets: missed and listed: branches, insertion, levels, offset, power, skew, tree_slew

``cfr_r13``'s record check compared the clean run's figures with the record run's and passed, and its DEF is byte for
byte the record run's. ``cfr_ihp`` and ``cfr_ihp_eco1`` passed design, bench and size, with their listed final-netlist
row open. The own checks, the hand-off views and their check passed on all four layouts but the listed misses. The
earlier releases rebuilt byte for byte:

.. code-block:: text

   layout      final.def (sha256)   final.gds (sha256)
   cfr         4d9d675a             2d5944a1
   cfr_eco1    2fcf2cb2             63ab837f
   cfr_r12     40038894             14848183
   cfr_r13     cd152620             4a9e3b72

A clean clone of 1b8562b ran ``bash .ci/run`` with ``CI=true``, an empty ``HOME`` and nothing else running on the
machine: 25 steps passed, 0 failed, in 911 s (15.2 minutes, against the 30-minute aim). The three full-size layouts
(releases 1.0, 1.2 and 1.3) ran side by side on five threads each in 182 s; ``r13-signoff-ci``, ``r13-early``,
``r13-equiv`` and ``r13-check-floorplan`` (with the trunk and spare checks) took 15, 44, 20 and 19 s. No check was
dropped. An earlier clone's run stopped at the eighteenth step when the disk filled, with the clean clone's
``make signoff`` build and the trial layouts still on it; that run is not counted.

Targets
-------

.. list-table:: Release 1.3 against release 1.2 (clock figures without derates, by ``scripts/clock_figures.tcl``)
   :header-rows: 1

   * - figure
     - target
     - release 1.2
     - release 1.3
   * - power on the workload, typical corner
     - at most 300 mW
     - 306.1 mW
     - 310.2 mW (listed)
   * - setup slack, func / shift, slow corner
     - at least +0.30 ns
     - +0.377 / +5.78 ns
     - +0.427 / +4.78 ns
   * - hold slack, fast corner
     - met
     - +0.097 ns
     - +0.117 ns
   * - spare groups and cells
     - as derived: 195 groups, 3,510 cells
     - none
     - 195 groups, 3,510 cells, 24,197 um2
   * - distance from a logic cell to the nearest group
     - the area's reach
     - none
     - within reach but 47 of 1,981 cells of the sum logic (listed)
   * - levels from the pin to the deepest sink
     - at most 12
     - 13
     - 15 (listed)
   * - insertion, slow corner
     - at most 3.8 ns
     - 5.796 ns
     - 6.180 ns (listed)
   * - register skew, slow corner
     - at most 0.35 ns
     - 0.306 ns
     - 0.776 ns (listed)
   * - gated branches against their region, slow / fast corner
     - within 0.10 ns
     - -0.089 to +0.081 / within 0.06 ns
     - -0.329 to +0.319 / -0.136 to +0.062 ns (listed)
   * - derated offset between gated and free registers, setup at ss / hold at ff
     - at most 0.35 ns
     - 0.640 / 0.239 ns
     - 0.821 (listed) / 0.293 ns
   * - slew at register clock pins, ss / tt
     - 0.21 / 0.150 ns
     - 0.206 / 0.128 ns
     - 0.195 / 0.123 ns
   * - slew at every clock tree pin, ss
     - at most 0.30 ns
     - 0.666 ns
     - 0.472 ns, 96 pins over (listed)
   * - clock power on the workload
     - at most 38 mW
     - 38.8 mW
     - 41.8 mW (listed)
   * - placed cells, IR drop on VPWR
     -
     - 102,010, 0.43%
     - 105,587, 0.43%

Spare cells
-----------

``make r13-check-spares`` on the final layout:

.. code-block:: text

   PASS counts: 3510 cells in 195 groups, 0 groups off the mix []
   PASS placement: 0 spare cells more than 24 um from their group's point along x plus y, the farthest 21.0 um
   PASS reach: centre: 83510 cells, nearest any group at most 167.8 um along x plus y, reach 173 um, 0 beyond it
   PASS reach: channel: 3709 cells, nearest any group at most 140.8 um along x plus y, reach 208 um, 0 beyond it
   PASS reach: south_band: 3872 cells, nearest any group at most 97.7 um along x plus y, reach 194 um, 0 beyond it
   PASS reach: north_band: 4841 cells, nearest any group at most 101.1 um along x plus y, reach 209 um, 0 beyond it
   PASS reach: side_gap: 850 cells, nearest any group at most 84.4 um along x plus y, reach 206 um, 0 beyond it
   PASS reach: allocation: 543 cells, nearest any group at most 147.9 um along x plus y, reach 266 um, 0 beyond it
   PASS reach: register_file: 2565 cells, nearest any group at most 151.9 um along x plus y, reach 224 um, 0 beyond it
   FAIL reach: sum: 1981 cells, nearest critical group at most 886.6 um along x plus y (rebuffer3546), reach 71 um,
        47 beyond it (listed)

Every spare input is on a tie cell of its group at the right level, no spare output drives a net, no tie cell has
more than 11 loads or a neighbour but fill, and every spare flop's clock is an ungated ``core_clk`` leaf. The spare
flops take 0.99 mW at the typical corner, and the tied gates under 0.01 mW.

Worst paths
-----------

.. code-block:: text

   func ss_100C_1v60 setup
   1. +0.4268 ns  u_stage1.u_lane0.u_subtractor.sample_out[14] to stage 2, lane 0 detector's magnitude tree
                  gen_level[4] row 0 bit 16; clock skew -1.325 ns (launch 6.651, capture 5.327)
   2. +0.4564 ns  the same start to bit 18; clock skew -1.324 ns
   3. +0.4700 ns  the same start to bit 19; clock skew -1.332 ns
   func ff_n40C_1v95 hold
   1. +0.1171 ns  stage 2, lane 1, generator 2's product tree to u_subtractor.difference_i[17] SCD
   2. +0.1188 ns  reg_wdata[27] to u_registers.u_port.hold_data[27]
   3. +0.1197 ns  reg_addr[8] to u_registers.u_port.hold_address[8]

The worst setup paths cross the die from stage 1's subtractor in the west to stage 2's detector, launched 1.3 ns
later than they are captured: the late registers of stage 1's south half (up to 6.09 ns) against the east half's.

Clock by region
---------------

.. code-block:: text

   core_clk regions, slow func (ns)
     region        registers    min    max   mean   skew  ungated  ungated mean
     west_south         1979  5.440  5.832  5.651  0.391     1944         5.653
     west_north         1938  5.436  5.675  5.626  0.239     1827         5.627
     stage1_south       2563  5.404  6.085  5.697  0.681     1357         5.760
     stage1_north       2531  5.436  5.911  5.638  0.475     1232         5.581
     centre_south       2087  5.522  6.180  5.719  0.657     1366         5.699
     centre_north       2087  5.451  5.794  5.658  0.343     1645         5.664
     stage2_south       2618  5.596  5.972  5.720  0.376     1602         5.704
     stage2_north       2847  5.567  5.838  5.663  0.271     1940         5.665
     east_south         1712  5.648  5.851  5.718  0.203     1139         5.740
     east_north         1704  5.658  5.784  5.707  0.126     1035         5.727

The clock tree stage read 0.263 ns of register skew (5.567 to 5.830 ns); routing took it to 0.663 ns, and the
balancing of gated branches ended its eight rounds still moving two gates a round. The slew along the trunk at the
slow corner is 0.217 ns at ``clk_trunk_1``'s output, 0.220 and 0.244 ns at ``clk_trunk_2``'s input and output, and
0.248 ns at ``clk_trunk_3``'s input; its output drives the tree builder's root net, 0.409 ns at its far end.

Power
-----

.. list-table:: Workload at the typical corner, sign-off's power check, split by ``scripts/power_split.py`` (mW)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - registers
     - 100.76
     - 101.50, 0.99 of it in the 195 spare flops
   * - macros
     - 116.71
     - 116.69
   * - clock network
     - 38.84
     - 41.82
   * - combinational
     - 49.77
     - 50.18
   * - total
     - 306.08
     - 310.18

The clock network's largest switching nets are ``clkbuf_16`` on the tree builder's upper-level wires below the
trunk (0.07 to 0.11 mW each).

What failed or went unchecked
-----------------------------

- Power, levels, insertion, register skew, gated branches, derated offset, every-pin slew and clock power miss their
  targets, and 47 cells of the sum logic lie beyond its reach; each is listed with its figure and cause.
- Release 1.3's clock is worse than release 1.2's in skew and balance, which release 1.2 met. The tree builder's
  result moved with each placement in runs 017 and 018 (12 to 18 levels), and this placement gave a tree whose
  skew routing doubled.
- The SRAMs' power and timing rest on their typical views and the limits' fixed figures, as in every release.

016: release 1.2
================

Release 1.2 is the second layout of release 1.1's netlist (the specification's Release 1.2 section). We signed it
off first with ``signoff run signoff/cfr_r12.toml --record`` on the working build of commit c2c07f3: ``SIGNOFF OPEN
cfr_r12``, 30 checks passed, and the goals check open only on the listed power goal (306.1 mW against 300 mW). The
figures below are that run's, and those of the project's own scripts on the same layout (``make r12-clock``,
``make r12-handoff-report``, ``scripts/power_split.py``, ``scripts/worst_paths.py``).

.. image:: ../doc/clock_r12.png
   :width: 600

The clock nets' wires over the floorplan of release 1.2, from the pin on the west edge through the trunk to the
middle and out to the leaves (``make r12-clock-picture``). The picture was drawn again for release 1.3 with each
class of the clock in its own colour: trunk, tree above the leaves, gate branches, leaf nets and ``reg_clk``.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 408 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  slack        45 of 45 items passed, 218 s
   PASS  lvs          11 of 11 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1368 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 306.08 (at most 300) [open: ...]
   SIGNOFF OPEN cfr_r12 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

The frozen check holds the ports, pins, pin order and outline to release 1.1's final DEF, and the equivalence
checks compare the layout's netlist with release 1.1's synthesized and RTL copies. ``make r12-compare-lef`` found
release 1.2's abstract equal to release 1.1's but for the obstructions.

Targets
-------

.. list-table:: Release 1.2 against release 1.1 (clock figures without derates, by ``scripts/clock_figures.tcl``)
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - release 1.2
   * - power on the workload, typical corner
     - at most 300 mW
     - 312.8 mW
     - 306.1 mW (listed)
   * - setup slack, func, slow corner
     - at least +0.30 ns
     - +0.332 ns
     - +0.377 ns
   * - hold slack, fast corner
     - met
     - +0.129 ns
     - +0.097 ns
   * - levels from the pin to the deepest sink
     - at most 12
     - 16
     - 13 (listed)
   * - insertion at the slow corner
     - at most 3.8 ns
     - 5.354 ns
     - 5.796 ns (listed)
   * - skew at the registers, slow corner
     - at most 0.35 ns
     - 0.416 ns
     - 0.306 ns
   * - gated branches against their region's free registers, slow / fast corner
     - within 0.10 ns
     - -0.094 to +0.195 / -0.047 to +0.067 ns
     - -0.089 to +0.081 / -0.057 to +0.006 ns
   * - derated offset between gated and free registers, setup at ss / hold at ff
     - at most 0.35 ns
     - 0.724 / 0.258 ns
     - 0.640 (listed) / 0.239 ns
   * - register clock pin slew, slow / typical / fast corner
     - 0.21 / 0.15 / 0.15 ns
     - 0.181 / 0.114 / 0.083 ns
     - 0.206 / 0.128 / 0.093 ns
   * - slew at any clock tree pin, slow corner
     - the cells' 1.5 ns
     - 0.449 ns
     - 0.666 ns (the second trunk buffer's input)
   * - clock power on the workload, typical corner
     - at most 38 mW
     - 44.1 mW
     - 38.8 mW (listed)
   * - clock buffers, gates
     -
     - 1,559, 31
     - 1,630 and the 2 trunk buffers, 31
   * - no region of the rows above 60% at the first placement
     -
     - centre 60.7%, south row west end 61.5% (release 1.0's placement)
     - centre 60.2%, south row east end 61.0%
   * - placed cells (sign-off)
     -
     - 101,929
     - 102,010

Release 1.1's clock figures here are read by the same script as release 1.2's, on its final layout, with release
1.2's floorplan regions (``make eco1-clock``). Listed misses stand in ``signoff/pending`` (the power goal) and
``signoff/own_pending`` (the clock targets and the trunk's port leg), each with its figure and reason.

Clock figures by region
-----------------------

Slow corner, without derates, in ns (``build/cfr_r12/clock/report.txt``):

.. code-block:: text

   region        registers    min    max   mean   skew  ungated  ungated mean
   west_south         1845  5.547  5.783  5.642  0.236     1795         5.642
   west_north         1886  5.559  5.796  5.650  0.237     1821         5.652
   stage1_south       2549  5.494  5.733  5.607  0.239     1267         5.617
   stage1_north       2392  5.491  5.768  5.618  0.278      939         5.653
   centre_south       2090  5.495  5.710  5.572  0.216     1458         5.572
   centre_north       2010  5.491  5.739  5.581  0.248     1646         5.574
   stage2_south       2754  5.524  5.688  5.581  0.163     1726         5.593
   stage2_north       2726  5.519  5.746  5.593  0.228     1797         5.595
   east_south         1792  5.546  5.694  5.626  0.148     1265         5.617
   east_north         1827  5.539  5.685  5.591  0.145     1178         5.587

Buffers by level from the pin: 1, 1, 3, 4, 7, 9, 17, 26, 30, 68, 536, 701 and 227; the gates sit at levels 8 to 11,
and the sinks at levels 11 to 13. Release 1.1's region means lie within 5.04 to 5.13 ns, with skews of 0.13 to
0.41 ns. ``reg_clk`` has 32 buffers in 6 levels and 2.41 ns of insertion at the slow corner (release 1.1: 21 in 4,
1.76 ns).

Worst paths
-----------

Setup at ss, func (sign-off's reports):

.. code-block:: text

   1. slack +0.3767 ns, u_stage1.gen_table[0].u_table.u_macro to
      u_stage1.u_lane0.gen_generator[0].u_generator.tap_data[28]/D, launch +5.410, capture +5.234, CRPR +0.343
   2. slack +0.3772 ns, u_stage1.gen_table[1].u_table.u_macro to
      u_stage1.u_lane0.gen_generator[1].u_generator.tap_data[11]/D, launch +5.494, capture +5.358, CRPR +0.345
   3. slack +0.4491 ns, u_stage2.gen_table[1].u_table.u_macro to
      u_stage2.u_lane0.gen_generator[1].u_generator.tap_data[6]/D, launch +5.491, capture +5.306, CRPR +0.129

All three are the half-cycle reads of a pulse table's port 0 into lane 0's generators. The north row's table 1
feeds lane 0 in the south through a chain of repair buffers that sign-off extracts about 7% heavier than the flow,
which is why the ECO rounds keep 0.55 ns of setup in hand (run 015). Release 1.1's worst path, the busy-mask
path of stage 1, lane 1, generator 1, has +0.56 ns in the flow's own timing of release 1.2's final layout at ss
(+0.32 ns in release 1.1's by the same reading).

Hold at ff, func:

.. code-block:: text

   1. slack +0.0966 ns, in_data[58] to u_input.data[58]/D, capture clock +2.299 ns
   2. slack +0.0987 ns, in_data[35] to u_input.data[35]/D, capture clock +2.243 ns
   3. slack +0.1003 ns, in_data[52] to u_input.data[52]/D, capture clock +2.299 ns

The input registers at the west edge sit at the far end of their tree branch, 0.32 ns after the register chosen as
the port budgets' reference.

Power before and after
----------------------

.. list-table:: Workload at the typical corner, sign-off's power check, split by ``scripts/power_split.py`` (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
   * - registers
     - 100.9
     - 100.8
   * - combinational
     - 51.1
     - 49.8
   * - clock network
     - 44.1 (1,581 buffers, 31 gates)
     - 38.8 (1,662 buffers, 31 gates)
   * - macros (68.0 of them fixed by the limits)
     - 116.7
     - 116.7
   * - total
     - 312.8
     - 306.1

Within the clock network the leaf buffers take 28.3 mW (31.0) and the buffers above them 10.4 mW (13.0). The nets
of the placer's rebuffering cells take 11.1 mW (12.3, 7,110 cells against 7,514), and hold cells 1.2 mW (1.1,
2,329 against 2,012). The static drop is 0.43% on VPWR (0.46%).

Release 1.0 and 1.1
-------------------

Release 1.0's and 1.1's stage scripts, settings and constraints are unchanged. The layout tool's hook file gained
two procedures that only release 1.2 calls, so their stages ran again. In the clean run their final DEF and GDS are
byte for byte those of a build of commit df64793 (sha256 ``4d9d675a`` and ``2d5944a1`` for release 1.0's DEF and
GDS, ``2fcf2cb2`` and ``63ab837f`` for release 1.1's).

CI
--

A fresh clone of c2c07f3 ran ``bash .ci/run`` with ``CI=true`` and an empty ``HOME``: 21 passed, 0 failed, in
987 s (16.5 minutes), while the sign-off of this record ran beside it. Release 1.0's and release 1.2's layouts took
249 s side by side on seven threads each (``ci-layouts``); release 1.2's sign-off CI checks took 16 s, its early
check 43 s, its equivalence proof 19 s and its floorplan check 11 s.

What failed or went unchecked
-----------------------------

- The power goal (306.1 mW) and four clock targets (levels, insertion, derated setup offset, clock power) are
  missed and listed. Insertion is 0.44 ns longer than release 1.1's: the trunk's two stages take 1.3 ns.
- The trunk's port leg runs 98 um on met3 against its direction down the die's west edge (listed).
- The region budget is missed in the centre (60.2%) and at the south row's east end (61.0%), as in release 1.0.
- The second trunk buffer sees 0.67 ns of slew at the slow corner. The clock target holds tree pins only to the
  cells' limit, and the trunk was not split further, since that deepened the tree (run 014).
- Release 1.2's registers are clocked later than release 1.1's (mean 5.37 against 4.99 ns at ss in the timing
  views), not earlier as the plan expected; the integration notes give the figures.
- The CI time was measured with a whole sign-off running on the same machine, so it is an upper bound.
- Every figure that touches an SRAM rests on its typical-only views.

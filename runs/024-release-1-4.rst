024: release 1.4
================

Release 1.4 adds ``STAGE1_DROP`` and ``STAGE2_DROP`` to ``STATUS`` in the metal and via layers alone, on release
1.3's routed layout. This run is sign-off's record run of the change (``signoff run signoff/cfr_r14.toml --record``
on the build of commit 2ca623c, 21 min), the reference's checks, the own checks of the layout, a clean checkout's CI
and a clean checkout's ``make signoff`` of the release commit 6a1fdb0, given at the end.

.. image:: ../doc/eco_r14.png
   :width: 700

The change's window beside the register file (``make r14-picture``): the 18 spares used, named by their gate, and
the new met1 (blue), met2 (red) and met3 (green) wiring over the layout's met1 to met3 (grey). The stage 1 flag's
set logic stands at the top (group g117, by stage 1's drop lines), the flags and clear logic in the middle (g103 and
g104), and the read logic at the left by ``read_data`` (g102).

Sign-off
--------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 344 s     base_layers, clock_tree, ports, pins, pin_order, outline,
                                                       layer/via3, layer/met4, layer/via4, layer/met5: 0 changes
   PASS  equiv, rtl   6 of 6 items each
   PASS  crossings, routing, antenna, drc (3 of 3), lvs (11 of 11), slack, electrical, clocks, ir
   PASS  mutants      2 of 2 items passed (the same four survivors as releases 1.0 and 1.1)
   OPEN  goals        8 of 9 items passed
           fail power_mw: 310.19 (at most 300) [open: listed]
           setup_slack_ns 0.42684 (at least 0.3); cells_added, cells_removed, cells_moved 0 (at most 0);
           nets_rerouted 46 (at most 46)
   SIGNOFF OPEN cfr_r14 (not signed off): 30 passed; open: goals

``cfr_ihp_r14`` (``--only design,bench,size,gatesim``, 2 min): design, bench (16 of 16) and size pass, 136,445 cells
at synthesis; its gate-level run on a final netlist is listed as for the earlier references.

Touched nets and layers
-----------------------

From ``build/cfr_r14/pnr/splice.log``: 18 new nets, wired whole on li1 to met3 (three of stage 2's short nets on
li1 to met2, one on li1 and met1 alone); 15 tapped nets, each with one branch on met1 to met3 (two ``scan_en`` and
core reset branches end on their net's own met2 wire); 13 tie nets of the used groups, which lose a spare's pin and
whose remaining wiring the router adjusted below met4, and the two tie-high nets of the used flops, which lost their
only load and all their wiring. The two read nets that lost their gate input (bit 8's value, bit 9's hold input)
were two-pin nets, so their old wire went whole and their branch runs from the driver.

``make r14-masks``:

.. code-block:: text

   layer datatype name  only in 1.3  only in 1.4  area 1.3 (um2)  area 1.4 (um2)
   67    44       mcon  12           28           0.3468          0.8092
   68    20       met1  50           123          21.3853         13.3117
   68    44       via   5            93           0.1125          2.0925
   69    20       met2  9            132          1.1370          152.7664
   69    44       via2  2            153          0.0800          6.1200
   70    20       met3  3            79           0.8523          466.1065
   total                6 of 53 layers differ

Timing
------

Three worst setup paths at ss and hold paths at ff, func (``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

   1. +0.4268 ns  u_stage1.u_lane0.u_subtractor.sample_out[14] to u_stage2.u_lane0.u_detector...gen_bit[16];
                  clock skew -1.3247 ns
   2. +0.4564 ns  the same start to gen_bit[18]
   3. +0.4700 ns  the same start to gen_bit[19]
   hold 1. +0.1171 ns  u_stage2.u_lane1.gen_generator[2]...gen_bit[32] to u_subtractor.difference_i[17]/SCD
   hold 2. +0.1188 ns  reg_wdata[27] to u_registers.u_port.hold_data[27]

These are release 1.3's paths with the same slack. The change's own paths at ss, worst slack of each endpoint in
sign-off's timing (release 1.3 in the second column):

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.3 (ns)
     - release 1.4 (ns)
   * - stage 1 flag, data pin
     - (spare)
     - +1.598
   * - stage 2 flag, data pin
     - (spare)
     - +1.485
   * - ``read_data[8]``, data pin
     - +1.143
     - +0.587
   * - ``read_data[9]``, data pin
     - +0.987
     - +0.974
   * - stage 1 lane 0's drop counter (12), clock gate and bit 0
     - +2.772, +1.808
     - +2.767, +1.803
   * - stage 1 lane 1's drop counter (13), clock gate and bit 0
     - +2.029, +1.008
     - +1.888, +0.733
   * - stage 2's drop counters (14, 15), bit 0
     - +2.729, +1.971
     - +2.723, +1.963

The largest loss is bit 8's read value (-0.56 ns), which passes two spare gates, and stage 1 lane 1's counter
(-0.28 ns), whose weak line carries the buffer's branch. Every path of the change keeps more than +0.58 ns.

Power and clock
---------------

.. list-table:: Workload at the typical corner, sign-off's power check (mW)
   :header-rows: 1

   * - part
     - release 1.3 (run 019)
     - release 1.4
   * - sequential
     - 101.50
     - 101.50
   * - combinational
     - 50.18
     - 50.18
   * - clock
     - 41.82
     - 41.82
   * - SRAMs
     - 116.69
     - 116.69
   * - total
     - 310.18
     - 310.19

``make r14-clock`` (``make r14-clock-compare``): the same 1,283 buffers, 31 gates and sinks as release 1.3 at
every corner and mode, latency, skew, slew and offset within 0.0022 ns of release 1.3's. The clock targets miss as
release 1.3's and are listed under ``r14-clock``.

Own checks
----------

``make r14-checks`` (scan shift through 9 chains and 21,954 flops, four-state reset on the synthesized and routed
netlists, targets, kit mapping), ``make r14-handoff`` (0 failed), ``make r14-compare-lef`` (equal to release
1.3's), ``make r14-check-floorplan`` with the trunk (its listed leg) and ``make r14-check-spares`` (18 used, as the
gate list names them), ``make r14-equiv`` (equivalent) and ``make r14-mutants`` (18 of 18 caught) pass.

What failed or went unchecked
-----------------------------

- Power: 310.2 mW against 300 mW, listed (release 1.3's layout).
- Release 1.3's clock misses, kept and listed under ``r14-clock`` and ``r14-trunk``.
- The flags are outside the scan chains, so a scan test cannot reach them. No check covers this; it is a known gap
  of a metal-only change.
- The timing study's wire estimate was not compared net by net with the extraction; sign-off's figures are above.
- The mutants of sign-off draw over the whole RTL and did not land on the new lines in this run; the project's own
  18 faults cover them.

Clean checkout
--------------

CI: a clean clone of 0ad65e1 ran ``bash .ci/run`` with ``CI=true``, an empty ``HOME`` and nothing else running: 32
passed, 0 failed, 20 min 18 s (release 1.4's steps: ``r14-signoff-ci`` 66 s, ``r14-mutants`` 21 s, ``r14-route``
50 s, ``r14-early`` 59 s, ``r14-final`` 18 s, ``r14-equiv`` 34 s, ``r14-check-floorplan`` 22 s). The commits after
0ad65e1 change documents and add the hand-off's copies of the mask and gate lists, which CI does not build.

``make signoff`` from a clean clone of 6a1fdb0 (127 min 40 s, exit 0):

.. code-block:: text

   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL cfr_ihp (not signed off): 3 passed; open: gatesim
   SIGNOFF PASS cfr_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PARTIAL cfr_ihp_eco1 (not signed off): 3 passed; open: gatesim
   SIGNOFF OPEN cfr_r12 (not signed off): 31 passed; open: goals
   SIGNOFF OPEN cfr_r13 (not signed off): 31 passed; open: goals
   SIGNOFF OPEN cfr_r14 (not signed off): 31 passed; open: goals
   SIGNOFF PARTIAL cfr_ihp_r14 (not signed off): 3 passed; open: gatesim

``cfr_r14``'s record check compared its 17 figures with the record run's and passed, its frozen check passed with
every keep item and held layer, and its goals are open only on the listed power. The own checks, views, spare-use,
mask, trunk and clock checks of release 1.4 passed but their listed rows, and ``make r14-mutants`` caught 18 of 18.
Final DEF and GDS (sha256, first eight digits):

.. code-block:: text

   release 1.0  4d9d675a  2d5944a1
   release 1.1  2fcf2cb2  63ab837f
   release 1.2  40038894  14848183
   release 1.3  cd152620  4a9e3b72
   release 1.4  da86b435  db7a66f5   (the record run's build gave the same two)


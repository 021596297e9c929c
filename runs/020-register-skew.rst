020: register skew of release 1.3
==================================

Release 1.3 has 0.776 ns of register skew at the slow corner against release 1.2's 0.306 ns and the target's 0.35 ns
(run 019). We looked for the cause on release 1.3's layout as built in run 019, which is not changed. The fix belongs
to a later base-layer layout.

``make r13-skew-paths`` (``scripts/skew.mk``) reads the layout at three points of its flow: the clock tree stage
(``cts.odb`` on the placement estimate, with the flow's own setup, extraction rules and clock layers), the routed
stage (``route.odb`` with ``route_slow.spef``) and the final layout (``final.odb`` with ``final_slow.spef``). At
each point ``scripts/skew_paths.tcl`` writes the arrival and slew of every ``core_clk`` sink and tree cell and the
figures of every tree net, at the slow corner without derates and by release 1.2's regions, as the clock figures
take them. ``scripts/skew_table.py`` then walks the clock paths of the latest registers of ``stage1_south`` and
``centre_south``, of the earliest register at each point and of the worst setup path's launch register, and writes
``skew_sinks.txt``, ``skew_paths.txt``, ``skew_nets.txt``, ``skew_areas.txt`` and ``skew_changes.txt``. ``make
r12-skew-paths`` does the same on release 1.2's layout. Both ran with ``R13_SKEW_DIR`` and ``R12_SKEW_DIR`` set to
a scratch folder, since ``build/cfr_r12`` and ``build/cfr_r13`` hold the releases. Every figure below comes from
these two runs unless it names another.

The reloaded databases give the stages' own figures. With the SDC's derates the routed and final layouts read 5.798
to 6.461 ns and 5.674 to 6.489 ns, exactly as ``route.log`` and ``final.log``. The clock tree stage reads 5.573 to
5.848 ns against ``cts.log``'s 5.567 to 5.830 ns, because its estimate is made again from the saved database.

.. list-table:: Register latency at the slow corner without derates (ns)
   :header-rows: 1

   * - stage
     - release 1.3 earliest
     - release 1.3 latest
     - release 1.3 skew
     - release 1.2 skew
   * - clock tree, placement estimate
     - 5.307
     - 5.570
     - 0.262
     - 0.145
   * - routed
     - 5.522
     - 6.154
     - 0.631
     - 0.290
   * - final, after the ECO rounds
     - 5.404
     - 6.180
     - 0.776
     - 0.306

Run 019's 0.663 ns once routed is the same routed layout with the derates.

Cause
-----

Between the clock tree stage and the routed stage the tree did not change: the same 1,297 cells with the same
drivers and cells, and one of them 0.9 um away (``skew_changes.txt``). The 0.369 ns that routing adds to the skew is
therefore the estimate against the extraction. The estimate is close on the whole. In every clock region the
extracted wire capacitance of the tree nets is 0.92 to 0.96 of the estimate, and 20 to 25% of it is coupling. The
exception is the channel between the south row's two lane-0 pulse tables, which the capture bus and the tables'
address pins share. The 14 tree nets driven from that channel carry 1.14 times the estimate, and 40% of it is
coupling (``skew_areas.txt``).

.. code-block:: text

   registers with a tree net driven from south_channel on their path, against the others

   stage  below  change from cts  earliest ns  latest ns  others  change from cts  earliest ns  latest ns
   cts    1586   +0.000           5.390        5.570      20480   +0.000           5.307        5.540
   route  1586   +0.443           5.818        6.154      20480   +0.214           5.522        5.823
   final  1586   +0.456           5.822        6.180      20480   +0.220           5.404        5.911

Routing adds 0.443 ns on average to the 1,586 registers below the channel's nets and 0.214 ns to the others. Without
them the routed skew would be 0.301 ns. In release 1.2 only 127 registers lie below such nets, and routing adds
0.340 ns to them against 0.303 ns to the others.

The tree builder's shape puts these registers behind the channel. From the root net at the core's middle
(``clk_trunk_3``, x 1088 um) their branch runs east to ``clkbuf_2_2_0`` at x 1717 um in stage 2, back west to
``clkbuf_3_3_0``, down to ``clkbuf_4_7_0`` in the band under stage 2's lane-0 table (1598, 53 um) and up the channel
through ``clkbuf_5_13__f`` and ``clkbuf_leaf_5`` to 456 registers, each 13 cells below the pin. Of the 5,330 um of
tree wire below the trunk on this path, 3,560 um is driven from the channel or from that band, and six of the ten
drivers below the trunk are ``clkbuf_8``. Release 1.2 reached the same subtractor registers through 5,280 um of tree
wire below its trunk with one ``clkbuf_8`` and no net from the channel, and routing added 0.056 ns there. The length
of tree wire is about the same in both layouts. What differs is where it runs and what drives it. The estimate does
not see the channel's neighbouring wires.

The nets that add the delay lie on the path of the latest registers, which has 0.584 ns more at the routed stage
than at the clock tree stage. A net's figure is the change in its driver's delay and in its wire to the next cell.
The driver's delay grows with the extra load and with a slower input edge. The wires themselves add at most 0.036
ns (the trunk end's wire to ``clkbuf_2_2_0``).

.. list-table:: Path of the latest registers, on ``clkbuf_leaf_342`` (``skew_nets.txt``)
   :header-rows: 1

   * - net driven by
     - cell
     - registers below
     - box / routed (um)
     - wire cap, cts / route (fF)
     - coupling (fF)
     - added, route / final (ns)
   * - ``clk_trunk_2``
     - ``clkbuf_16``
     - 22,066
     - 531 / 580
     - 101.7 / 137.5
     - 26.0
     - +0.067 / +0.067
   * - ``clk_trunk_3``
     - ``clkbuf_16``
     - 22,066
     - 946 / 1,035
     - 188.0 / 249.1
     - 46.6
     - +0.105 / +0.105
   * - ``clkbuf_2_2_0``
     - ``clkbuf_8``
     - 4,878
     - 460 / 472
     - 83.9 / 80.2
     - 14.9
     - +0.037 / +0.036
   * - ``clkbuf_4_7_0``
     - ``clkbuf_8``
     - 1,958
     - 768 / 973
     - 106.2 / 152.1
     - 39.7
     - +0.090 / +0.096
   * - ``clkbuf_5_13__f``
     - ``clkbuf_8``
     - 1,552
     - 638 / 837
     - 119.0 / 137.6
     - 38.4
     - +0.082 / +0.088
   * - ``clkbuf_leaf_5``
     - ``clkbuf_16``
     - 456
     - 411 / 419
     - 73.3 / 86.8
     - 42.7
     - +0.034 / +0.036
   * - ``clkbuf_9_46_0``
     - ``clkbuf_8``
     - 210
     - 554 / 557
     - 87.8 / 107.8
     - 50.4
     - +0.038 / +0.039
   * - ``clkbuf_10_59__f``
     - ``clkbuf_16``
     - 31
     - 552 / 668
     - 88.8 / 127.7
     - 63.6
     - +0.064 / +0.070
   * - ``clkbuf_leaf_342``
     - ``clkbuf_8``
     - 8
     - 199 / 217
     - 42.2 / 42.0
     - 15.7
     - +0.026 / +0.032

The box is the half perimeter of the net's pins. The port and the trunk's three nets add 0.18 to 0.19 ns to every
sink. They carry 30 to 35% more capacitance than the estimate, which gives them 0.17 to 0.20 fF per um of their box,
against 0.21 to 0.24 fF per um of routed wire at the trunk rule's double width. This adds insertion and no skew.
Below the trunk the path gains 0.395 ns. The earliest registers once routed (``u_stage1.u_lane0.gain_sampled[0]``
and its leaf net, behind ``clkbuf_2_0_0``) gain 0.003 ns there. ``clkbuf_4_7_0``'s net runs 27% longer than its box,
from the band under the table up the channel and east to ``clkbuf_5_12_0``. ``clkbuf_5_13__f`` then sees its input
edge go from 0.323 to 0.436 ns. The two together add 0.172 ns.

The ECO rounds take the skew from 0.631 to 0.776 ns, almost all at the early end. The split of slow leaf nets (run
018) gives the far half of a leaf's loads to a copy of its buffer fed from the leaf buffer's input net. It added 17
copies and moved five loads that are not registers, a clock gate and four tree buffers (``skew_changes.txt``).

- Stage 1, lane 0, generator 2's gate moved from ``clkbuf_leaf_8``'s 958 um net to ``clkbuf_split_3``. Its input
  edge went from 0.292 to 0.050 ns and its delay from 0.387 to 0.301 ns. Its 548 registers now arrive about 0.18 ns
  earlier (the earliest from 5.583 to 5.404 ns) and are the earliest of the layout.
- ``clkbuf_5_14__f`` is a ``clkbuf_4`` that drove one 43 um net. It took the copy ``clkbuf_split_2`` about 210 um
  away and an antenna diode, and its load went from 7.7 to 58.3 fF (``final_nets.tsv``) and its delay from 0.307 to
  0.494 ns. Stage 1, lane 1, generator 0's gated branch behind it went from 5.735 to 5.911 ns.

These are the branches at -0.329 and +0.319 ns in the listed ``r13-clock:branches`` miss. The latest register moved
by 0.026 ns.

The worst setup path of run 019 starts at ``u_stage1.u_lane0.u_subtractor.sample_out[14]``, on ``clkbuf_leaf_342``
(5.568 ns at the clock tree stage, 6.177 ns final). Its clock skew of -1.325 ns is this group's late clock against
stage 2's detector.

.. list-table:: Latest and earliest registers, ``skew_sinks.txt`` and ``skew_paths.txt`` (ns)
   :header-rows: 1

   * - register clock pin
     - region
     - clock tree
     - routed
     - final
   * - ``spare_g042_sdfrtp_1_a/CLK`` (a spare flop on ``clkbuf_leaf_342``)
     - centre_south
     - 5.570
     - 6.154
     - 6.180
   * - ``u_stage1.u_lane0.u_subtractor.sample_out[2]``
     - centre_south
     - 5.569
     - 6.152
     - 6.178
   * - ``u_stage1.u_lane0.u_subtractor.sample_out[14]``
     - centre_south
     - 5.568
     - 6.151
     - 6.177
   * - ``u_stage1.u_lane0.u_error_sample_delay.gen_stages.stage[1][30]`` (on ``clkbuf_leaf_339``)
     - stage1_south
     - 5.562
     - 6.071
     - 6.085
   * - ``u_stage1.u_lane0.u_peak_error.sample_at[1][17]``
     - stage1_south
     - 5.563
     - 6.071
     - 6.085
   * - ``u_stage1.u_lane0.gain_sampled[0]``, earliest once routed
     - centre_south
     - 5.343
     - 5.522
     - 5.522
   * - stage 1, lane 0, generator 2's product tree, earliest in the final layout
     - stage1_south
     - 5.464
     - 5.583
     - 5.404
   * - ``u_stage2.u_lane0.u_peak_error.sample_digits_at9[13]``, earliest at the clock tree stage
     - stage2_south
     - 5.307
     - 5.733
     - 5.740

Fix for a later layout
----------------------

None of these was tried.

- Keep the tree's upper levels out of the south row's middle channel and the band under stage 2's lane-0 table. The
  channel's registers could take their clock from a tap at the channel's mouth on the centre side, or clock buffers
  could be kept out of the channel, so that the builder's long nets stay in the centre, where the estimate holds.
- Drive the tree's long nets with ``clkbuf_16`` while the tree is built. A ``clkbuf_8`` turned 46 fF of unforeseen
  load on ``clkbuf_4_7_0`` into 0.086 ns. Run 018 found that a stronger driver on the routed layout moved its branch
  and doubled the skew, so this belongs to the clock tree stage.
- Balance the tree again on the first extraction, in the ECO round where the split already works, with the
  channel's registers as their own group.
- Let the split of slow leaf nets move register loads only, and feed a copy from a driver at least as strong as the
  leaf's own buffer. Alternatively, run the balancing of gated branches again after the split.

Not checked
-----------

- Only the slow corner in functional mode was walked. The typical and fast corners and shift mode were not.
- The figures rest on the flow's extraction (``route_slow.spef``, ``final_slow.spef``). Sign-off's extraction and
  its own skew figure were not run again.
- The clock tree stage's estimate was made again from ``cts.odb``, and its derated range differs from the stage's
  log by up to 0.018 ns (release 1.2: 0.029 ns).
- The estimate's own wire length is not reported. Detours are measured against the half perimeter of each net's pins.
- Routing congestion in the channel was not measured as track use. The coupling share is the evidence.
- 0.301 ns without the channel's registers is a sum on the same arrivals, not a layout.
- The scripts were seen to fail on bad input: ``skew_paths.tcl`` on release 1.2's SPEF with release 1.3's database
  ("no parasitics for the net of clk_trunk_2/X"), and ``skew_table.py`` on a region with no registers and on a SPEF
  that lacks the walked nets.

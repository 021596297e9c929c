012: release 1.1 as an ECO on release 1.0
=========================================

Release 1.1 adds the regrowth bits 6 and 7 of ``STATUS``. We made the change as an ECO on release 1.0's routed
database (the specification's Release 1.1 ECO section), at commit df64793, and signed it off with
``signoff run signoff/cfr_eco1.toml --record`` on the working build: ``SIGNOFF PASS cfr_eco1``, 31 checks passed.
Release 1.0's database, DEF and GDS were read and not written. The ECO stage itself takes about 35 s at eight
threads, and the final stage, the GDS and the views about 2 minutes more.

.. image:: ../doc/eco1_register_file.png
   :width: 600

The window of 300 x 250 um around the register file's sticky flops (x 1148 to 1448 um, y 752 to 1002 um), met3 and
met4 drawn, with the cells that the ECO added in green (``make eco1-picture``). 170 of the 227 new cells lie in it:
the 154 cone copies, the two flags at (1319, 851) and (1319, 862) um, three tap buffers and 11 repair buffers.

What changed
------------

.. list-table:: Cells, by kind (``scripts/new_cells.py`` both ways, and sign-off's frozen figures)
   :header-rows: 1

   * - change
     - cells
     - kinds
   * - added
     - 227
     - 154 copies of the cones, 2 scan flops (the flags), 38 slew, load and setup repair buffers, 29 hold buffers, 3
       tap buffers, 1 antenna repeater
   * - removed
     - 42
     - the start cones of ``read_data`` bits 6 and 7: 33 gates of the register file (11 ``a22o_1``, 8 ``a221oi``, 2
       each of ``a22oi_1``, ``nand4_1`` and ``o21ai_1``, and 8 others) and 9 buffers and inverters that release 1.0's
       repair had put in them
   * - resized
     - 0
     -
   * - moved
     - 0
     -
   * - nets routed again
     - 792
     - by sign-off's count; by the DEFs, 227 new nets, 164 start nets whose pins changed, and 372 start nets whose
       pins did not change but which the router ripped up as neighbours (11 of the capture bus, 22 of the clock tree)
   * - fill
     - 493 start fill cells
     - fill is placed again after the ECO; sign-off's frozen check does not count fill

The frozen check (``keep`` ports, pins, pin order, outline, placement and clock tree) passed with the 42 removed
cells and the two flags, new sinks of ``core_clk``, excepted. Every goal set before the first run held: 227 cells
added (at most 250), 42 removed (200), 0 resized (10), 0 moved (0), 792 nets rerouted (1,000). The scan chains 2
and 5 now hold 2,734 flops, and every ``core_clk`` chain is within one flop of the others.

Two things were mended before this run. In the first trial the copy's inverter on ``table_done_2``'s net cut the
pulse-table address path from +0.57 to +0.113 ns at sign-off, so a cone input now joins its register's buffer tree
only at a point with 1 ns of setup slack in release 1.0's own timing, and otherwise through a buffer of its own (5 of
82 inputs at the start, 3 left after repair). And the copied cells, sized by synthesis for estimated wires, missed by
7 ns on the first extraction, and one repair round set the two ends aside as too far behind. They are now sized and
buffered on the global routes before detailed routing.

Timing before and after
-----------------------

Sign-off's figures of run 010 (release 1.0, the same layout as run 011) and of this run, in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func
     - ss 1.60 V 100 C
     - +0.330
     - +0.332
     - +0.516
     - +0.518
   * - func
     - tt 1.80 V 25 C
     - +2.338
     - +2.323
     - +0.222
     - +0.222
   * - func
     - ff 1.95 V -40 C
     - +2.779
     - +2.781
     - +0.128
     - +0.129
   * - shift
     - ss
     - +6.600
     - +5.938
     - +0.518
     - +0.518
   * - shift
     - tt
     - +7.923
     - +7.915
     - +0.222
     - +0.222
   * - shift
     - ff
     - +8.472
     - +8.468
     - +0.128
     - +0.129

Clock insertion at ss rose by 5 ps (5.280 to 5.286 ns), skew and clock slew stayed at 0.496 ns and 122 ps, port
skew fell from 0.310 to 0.307 ns, power from 312.8 to 312.8 mW and IR drop stayed at 0.46%. Wire length grew by
0.8% (4.90 to 4.94 m), most of it on met3 and met4. The worst check in shift mode is now the crossing's maximum
delay from ``u_registers.u_port.hold_address[5]`` to ``read_data[8]`` (+5.94 ns), which the new loads on the holding
registers' buffer trees slowed; in release 1.0 it was ``request`` to its synchronizer (+6.60 ns).

Worst paths
-----------

``scripts/worst_paths.py`` reads them from sign-off's ``setup.rpt`` and ``hold.rpt`` (five paths per path group,
one per endpoint). Those reports do not split cell from wire delay, since they show no input pins. For release 1.0
we timed the same paths again in sta with sign-off's extraction of the layout, which gave every worst slack to
0.1 ps, and took the split from there.

.. list-table:: Three worst setup paths, func, ss (ns)
   :header-rows: 1

   * - release
     - start
     - end
     - slack
     - launch, capture clock
     - data (cell, wire)
     - stages, largest fanout
   * - 1.0
     - ``u_stage1.u_lane1.gen_generator[1].u_generator.active[7]``
     - ``u_stage1.u_lane1.u_sum.sum_q[16]``
     - +0.330
     - 5.754, 4.894
     - 7.491 (7.442, 0.049)
     - 27, 22
   * - 1.0
     - the same
     - ``u_sum.sum_q[17]``
     - +0.349
     - 5.754, 4.911
     - 7.489 (7.441, 0.049)
     - 27, 22
   * - 1.0
     - the same
     - ``u_sum.sum_i[16]``
     - +0.389
     - 5.754, 4.897
     - 7.440 (7.399, 0.041)
     - 25, 8
   * - 1.1
     - ``u_stage1.u_lane1.gen_generator[1].u_generator.active[7]``
     - ``u_stage1.u_lane1.u_sum.sum_q[16]``
     - +0.332
     - 5.757, 4.901
     - 7.493
     - 27, 22
   * - 1.1
     - the same
     - ``u_sum.sum_q[17]``
     - +0.352
     - 5.757, 4.919
     - 7.491
     - 27, 22
   * - 1.1
     - ``u_registers.u_file.table_wait``
     - ``u_registers.u_file.read_data[7]``
     - +0.353
     - 5.644, 5.116
     - 8.087
     - 16, 13 (a cone copy)

.. list-table:: Three worst hold paths, func, ff (ns)
   :header-rows: 1

   * - release
     - start
     - end
     - slack
     - launch, capture clock
     - data
   * - 1.0
     - ``u_stage1.u_lane1.u_flag_delay_read`` stage 147
     - a product tree flop of ``u_stage1.u_lane0.gen_generator[2]``, ``SCD``
     - +0.128
     - 1.863, 2.083
     - 0.207, the launch flop alone
   * - 1.0
     - a product tree flop of ``u_stage2.u_lane0.gen_generator[2]``
     - ``u_stage2.u_lane0.delayed_sample[30]``, ``SCD``
     - +0.129
     - 1.863, 2.159
     - 0.285, with one hold buffer
   * - 1.0
     - ``u_stage1.u_lane0.u_flag_delay_read`` stage 62
     - stage 63, ``D``
     - +0.129
     - 1.860, 2.094
     - 0.251, with one hold buffer
   * - 1.1
     - a product tree flop of ``u_stage2.u_lane0.gen_generator[2]``
     - ``u_stage2.u_lane0.delayed_sample[30]``, ``SCD``
     - +0.129
     - 1.863, 2.159
     - 0.285
   * - 1.1
     - ``u_stage1.u_lane0.u_flag_delay_read`` stage 62
     - stage 63, ``D``
     - +0.129
     - 1.861, 2.095
     - 0.251
   * - 1.1
     - ``u_stage1.u_lane1.u_flag_delay_read`` stage 128
     - a product tree flop of ``u_stage1.u_lane0.gen_generator[2]``, ``SCD``
     - +0.129
     - 1.858, 2.068
     - 0.200

The worst setup path of both releases starts at the busy-mask flop of stage 1, lane 1, generator 1. The flop sits on
its generator's gated clock branch, which arrives 0.86 ns after the sum's capture clock with the 5% derates: 0.33 ns
in the tree and 0.53 ns from the derates, of which 0.10 ns is given back as pessimism removal, so the skew costs the
path 0.76 ns. The busy bit then fans out to 36 gates of the sum, the generator's clock gate enable and one scan
input, about 680 um away, and its ``inv_16`` drives 306 fF, 273 fF of them wire. From the flop's output to the
first adder input takes 0.94 ns, about 0.52 ns more than the same endpoint's path from the generator's own
contribution flop beside the sum, so the fanout costs about 0.5 ns. What-if edits in the timer gave:

- larger drivers on the busy net: +0.286 and +0.280 ns, worse;
- the busy flop on the sum's own ungated leaf: +1.044 ns, an optimistic figure since the clock wire to the flop is
  not modelled, with the recovery path at +0.367 ns then the worst of the block.

What we would try next, in this order: move the busy-mask register onto the ungated clock in the RTL (cycle for
cycle the same by argument, not yet proved by equivalence); or mask each contribution before its register in the
generator, so that the sum reads registered, masked data; or, without an RTL change, a copy of the busy flop beside
the sum (about 0.5 ns, estimated); or useful skew from an earlier buffer of the gated subtree (not measured). None of
these is in release 1.1, which changes only the register file.

The worst hold paths are single register hops, the launch flop's clock-to-output and at most one hold buffer, with
the capture clock 0.21 to 0.30 ns after the launch. Release 1.1's third worst setup path is a copied cone of
``read_data[7]``, at +0.353 ns.

Sign-off excerpt
----------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 460 s
           note: placement: frozen.except allows 42 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  rtl          6 of 6 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  lvs          11 of 11 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cfr_eco1: 31 passed; not applicable: levels, faults, record
   figures: ... placed 101929, setup_slack_ns=0.33192 hold_slack_ns=0.12862 power_mw=312.77

The IHP reference of release 1.1 (``cfr_ihp_eco1``) gave design, bench and size PASS and gatesim open only on the
listed final-netlist row, with 136,463 cells at synthesis. The mutants of release 1.1 are those of release 1.0:
29 of 30 caught over all modules (two drawn mutants equivalent) and 17 of 20 in control logic, with the same four
survivors; coverage is 100% of lines and branches.

Own checks on the ECO layout
----------------------------

.. code-block:: text

   scan shift PASS: 9 chains, 21954 flops, 7 s
   reset X check PASS: final.v, 2 s
   cells: 101800 placed (21954 flops, 20506 buffers and inverters), besides 187926 taps, fill, decap and diodes
   PASS chains: chain 2 on core_clk, 2734 flops
   PASS chains: chain 5 on core_clk, 2734 flops
   PASS gds: VPWR: 128 of 128 LEF pin shapes labelled on 72/5, 128 drawn on 72/16, 128 labels, ...
   PASS gds: VGND: 130 of 130 LEF pin shapes labelled on 72/5, 130 drawn on 72/16, 130 labels, ...
   check_views: 0 failed

The equivalence checker proved the ECO's final netlist equal to the release 1.1 RTL, with scan held off.

Placed cells
------------

Sign-off counts 101,929 placed cells in release 1.1 and 101,744 in release 1.0; the target check counts 101,800
and 101,615. Both counts leave out fill, taps and the SRAMs. Sign-off keeps the antenna diodes (129 in both
releases) and the target check leaves them out, which is the whole difference (review finding R4-1). Of release
1.0's DEF of 289,643 components, 159,415 are fill, 28,474 taps, 10 SRAMs, 129 diodes, 1,580 clock buffers, 31 clock
gates, 21,952 flops and 78,052 other logic cells. The antenna repair's own counts (220 and 161 in the route stage's
two rounds) include the 254 repeaters that it placed in place of diodes; the 161 cells that run 010's growth table
left unsplit are the route stage's second antenna round.

What failed or went unchecked
-----------------------------

- The router ripped up and rerouted neighbours of the touched nets, 792 nets in all, among them capture bus nets
  that cross the window (``u_capture.middle_data[74]`` among others). In the timing views the slow-corner port
  slack of ``cap_out_data`` fell from 0.562 to 0.207 ns at its worst bit, and single bits moved by -0.70 to +0.21 ns
  at ss (typical -0.29 to +0.03 ns); sign-off's port budgets still pass. Holding the other wires needs the route
  of the changed nets in a session where every held net is a special net, which we did not do.
- The ECO's incremental global routing left 8 gcell edges over the adjusted capacity (9 after the timing round),
  all with free tracks, and detailed routing ended with no violation. The ECO stage does not stop on such overflow,
  as the route stage of release 1.0 does.
- A first whole sign-off of this layout failed its coverage run, because the build's case files had been deleted
  by a second copy of the sources (the two make variables that shared a name, fixed in 301133e). The run was
  stopped and started again on the mended build.
- The pulse tables' port 0 enables, the two regions above 60% at the first placement, the clock tree's insertion and
  the four surviving mutants stay as release 1.0 recorded them.
- Every SRAM figure is an estimate, as in release 1.0.
- The LEF and the LVS netlist of release 1.1 were not read by a chip-level router or LVS.

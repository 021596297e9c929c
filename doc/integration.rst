Integration notes
=================

``cfr`` is a flat hard macro on sky130 (sky130_fd_sc_hd with ten sky130 SRAMs) on one 1.8 V supply pair, VPWR and
VGND. Signals are routed on met1 to met4 and the supply grid uses met4 and met5. The ports, registers and resets are
specified in the interface notes (Calcite-CFR interface), and the data path and its timing in the Calcite-CFR
specification.

Every figure below that comes from the layout is printed by one command, which rebuilds what is out of date first::

   make handoff-report

The figures were read from the layout of run 010 (commit 39295a7), with the views built from it. Release 1.0 (run
011) rebuilt the same final DEF and GDS byte for byte from a clean checkout, and its view check passed. The sign-off
figures (power, IR drop) are those of the whole sign-off run on that layout.

Views
-----

``make handoff`` builds every view into ``build/cfr/handoff/`` from a clean checkout. It depends on the final
layout, so it runs synthesis and the layout flow first where they are out of date, and it ends with
``scripts/check_views.py``, which fails the target when a view does not agree with the layout.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - step at chip level
   * - GDS
     - ``cfr.gds``
     - GDS merge, DRC and LVS of the chip
   * - LEF abstract
     - ``cfr.lef``
     - floorplan, placement, routing and the supply grid
   * - timing views
     - ``cfr_func_<corner>.lib``, ``cfr_shift_<corner>.lib``
     - static timing of the chip, functional mode and scan shift
   * - netlist
     - ``cfr.v``
     - timing, simulation and equivalence of the chip
   * - netlist with physical cells
     - ``cfr_physical.v``
     - flows that read the block's DEF or GDS with its netlist and must find every cell
   * - netlist for LVS
     - ``cfr_lvs.v``
     - LVS of the chip with the block as a cell
   * - parasitics
     - ``cfr_slow.spef``, ``cfr_typical.spef``, ``cfr_fast.spef``
     - flat timing across the block, with ``cfr.v``
   * - constraints
     - ``cfr_func.sdc``, ``cfr_shift.sdc``, ``cfr_common.sdc``
     - budgets and flat timing
   * - scan chains
     - ``cfr_scan_chains.txt``
     - test pattern generation and the chip's scan stitching
   * - port timing
     - ``cfr_<mode>_<corner>.ports``
     - the check's record of the block's own port timing

The corners are ss 1.60 V 100 C (``ss_100C_1v60``), tt 1.80 V 25 C (``tt_025C_1v80``) and ff 1.95 V -40 C
(``ff_n40C_1v95``). The parasitics use sky130A's max, nominal and min extraction rules for them.

- The GDS is the layout's final GDS, which sign-off's DRC and LVS read. The SRAMs are placed as the kit's cells
  under their kit names (``sky130_sram_2kbyte_1rw1r_32x512_8`` four times, ``sky130_sram_1kbyte_1rw1r_32x256_8``
  six times) with the kit's layouts inside. The two SRAM layouts share ten bit-cell names, so the second set carries
  a ``$1`` suffix. Every signal port has a label and a pin shape. In release 1.0 the supplies have no label in the GDS,
  and they meet the chip at the met5 shapes of the LEF. Release 1.1 labels them (below).
- The LEF has the signal pins with their antenna data, the supply pins on met5 at the strap ends, and obstructions
  that close met1 to met4 over the whole die but for a notch one routing pitch around each signal pin. On met5 only
  the straps are obstructions, and met5 between them is free.
- ``cfr.v`` leaves out the taps and fill (the layout has no decap cells). ``cfr_physical.v`` holds all 289,643
  instances, and ``cfr_lvs.v`` holds them with their supply pins and has VPWR and VGND as ports.
- Each timing view is written in a session of its own, one mode and one corner, from the mode's SDC without the
  ports' driving cell. A model written with several corners loaded can give the fast view the slow corner's
  clock-to-output, which hides hold misses at the top.
- The SDC are the block's own, unchanged. They source ``cfr_common.sdc`` beside them and the sign-off tool's port
  budget helper by its installed path, ``/opt/signoff/sdc.tcl``, which is not delivered with the views. They take their port budgets from the mean clock arrival once ``clock_tree_built`` is set to 1, and
  leave out the ports' driving cell, as for the views, when the environment sets ``CFR_TIMING_VIEW``.

Release 1.1
-----------

Release 1.1 (interface notes, ``STATUS`` bits 6 and 7) is an ECO on release 1.0's layout. ``make eco1-handoff``
builds the same views from the ECO layout into ``build/cfr_eco1/handoff/`` and checks them as above, and ``make
eco1-handoff-report`` prints their figures. What the sections below give for release 1.0 holds for release 1.1, with
these differences, read from the views of run 012:

- The outline, the pin table, the LEF's pins and obstructions, the supply straps and feed points and the SDC are
  the same.
- The GDS labels VPWR and VGND on each of the LEF's 258 supply pin shapes (128 and 130), with the text on met5's
  label purpose (72/5) and the shape on its pin purpose (72/16), and the view check requires them.
- Scan chains 2 and 5 hold 2,734 flops each, with the new flags ``u_registers.u_file.stage1_regrowth_flag`` and
  ``stage2_regrowth_flag``. The chain file of release 1.1 replaces release 1.0's.
- Clock insertion is 3 to 8 ps longer (mean register latency of ``core_clk`` 4.987 ns at the slow corner).
- The router took some capture bus nets round the new cells, so the slow-corner port timing of single capture bits
  moved by -0.70 to +0.21 ns. The worst slack of each group at the slow corner, in ns:

.. list-table:: Worst setup slack at the slow corner, func (timing views)
   :header-rows: 1

   * - ports
     - release 1.0
     - release 1.1
   * - ``cap_in_data``
     - 1.285
     - 1.445
   * - ``cap_out_data``
     - 0.562
     - 0.207
   * - ``in_data``
     - 2.495
     - 2.644
   * - ``out_data``
     - 2.067
     - 1.874
   * - ``reg_rdata``
     - 5.546
     - 5.524

The typical and fast corners moved by less than 0.3 ns on any bit, and the hold slack of every group at the fast
corner by less than 6 ps. The block draws 312.8 mW on the workload, and its static drop is 0.46% on VPWR, as in
release 1.0 (run 012).

The capture bits moved because the ECO's router routed again 372 nets that the ECO did not touch, 22 of them clock
nets and 11 capture bus nets, and those cut the worst ``cap_out_data`` slack at the slow corner from 0.562 to
0.207 ns. The ECO stage also did not stop on global-route overflow. It left 8 gcell edges over their adjusted
capacity (9 after the timing round), all with free tracks. Release 1.1 stays as released, and its release notes
list both points. A later ECO on this layout must hold the wires of every net that it does not touch, by routing
only the changed nets with the others' wiring held (for example as special wiring in a scratch session) and
splicing the result back. It must also stop on any global-route overflow that ``signoff/pending`` does not list.
The figures are in the run record "012: release 1.1 as an ECO on release 1.0", sections What changed and What
failed or went unchecked.

Release 1.5
-----------

Release 1.5 is release 1.4's function laid out again for a full mask set, with clock gates on the pulse-table ports
and the register port and a rebuilt clock tree. ``make r15-handoff`` builds the views into ``build/cfr_r15/handoff/``
and checks them with the supply labels, ``make r15-handoff-report`` prints their figures, and ``make
r15-compare-lef`` holds its LEF to release 1.4's. Read from the views of the layout that run 031 signed off (the
second spare pass):

- The outline, the pins and their order, the supply straps and feed points, the supply pin shapes and their labels,
  and the SDC are release 1.4's. The LEF's obstructions and the pins' antenna figures differ.
- All base layers change, so the chip takes a full mask set. The netlists hold fourteen new clock gates and 5,760
  spare cells in 320 groups (release 1.4: 3,510 in 195), and the nine scan chains hold the same 21,956 flops in
  another order, so release 1.5's chain file replaces release 1.4's. The 320 spare flops stay out of the chains.
- The clock insertion drops, and the chip's clock tree must be balanced again: mean register latency 4.760 / 2.627
  / 1.750 ns for ``core_clk`` at the slow, typical and fast corners (release 1.4: 5.441 / 2.991 / 1.982) and 2.285
  / 1.249 / 0.826 ns for ``reg_clk`` (release 1.4: 2.113 / 1.171 / 0.779). With a chip tree balanced to release
  1.4, the block's registers would take ``core_clk`` about 0.68 ns before the chip's own at the slow corner, and
  ``reg_clk`` about 0.17 ns after.
- Every port group keeps positive slack at every corner in the views. ``reg_req`` now feeds the holding registers'
  gate and uses 7.12 of its 10 ns budget at the slow corner (2.88 ns of slack); ``cap_out_data`` has the least setup
  slack of the core ports, +1.050 ns, and ``reg_addr`` the least hold slack at the fast corner, +0.110 ns.

What the chip must redo: the clock balance to the new insertion, the timing of its paths to and from the block on
the new views, the scan chain order from the new chain file, and its power figure. The block draws 326.0 mW over
the workload's stretch in which both stages run (run 031), against release 1.4's 340.1 mW over the same stretch;
its static drop there is 0.44% on VPWR. Over the whole workload run it draws 289.5 mW against release 1.4's 310.2 mW
(run 033).

Release 1.4
-----------

Release 1.4 is release 1.3's layout with the peak-drop status bits wired on its spare cells, in the metal and via
layers alone. ``make r14-handoff`` builds the views into ``build/cfr_r14/handoff/`` and checks them with the
supply labels, ``make r14-handoff-report`` prints their figures, and ``make r14-compare-lef`` holds its LEF to
release 1.3's. Read from the views of the layout that run 024 signed off:

- The LEF equals release 1.3's, obstructions and antenna figures included. The outline, pins, supply straps, feed
  points, labels, SDC and chain file are release 1.3's.
- The netlists connect 18 spare cells as the change's gate list gives (``build/cfr_r14/pnr/gates.tsv``); the two new
  flags stay out of the scan chains.
- The timing views move by at most 0.001 ns: mean register latency 5.441 / 2.991 / 1.982 ns for ``core_clk`` at the
  slow, typical and fast corners (release 1.3: 5.440 / 2.990 / 1.981) and 2.113 / 1.171 / 0.779 ns for ``reg_clk``
  (the same), and every port group's budget and slack within 0.001 ns of release 1.3's. A chip tree balanced to
  release 1.3 needs no change.
- The GDS differs from release 1.3's on mcon, met1, via, met2, via2 and met3 only (``make r14-masks``), so a chip
  that has release 1.3's base layers takes release 1.4 as a metal change on those six masks. The hand-off holds
  the mask list (``cfr_masks.tsv``) and the change's gate list with each spare used (``cfr_gates.tsv``).

The block draws 310.2 mW on the workload, as release 1.3 (run 024).

Release 1.3
-----------

Release 1.3 is release 1.2's layout made again with 195 groups of spare cells, for a later change in the metal and
via layers alone. ``make r13-handoff`` builds the same views from it into ``build/cfr_r13/handoff/`` and checks
them as above, with the supply labels, and ``make r13-handoff-report`` prints their figures. ``make r13-compare-lef``
holds its LEF to release 1.2's. Read from the views of the layout that run 019 signed off:

- The outline, the pin table, the LEF's pins, the supply straps and feed points, the supply pin shapes and their
  labels, and the SDC are release 1.2's. The LEF's obstructions differ.
- The netlists hold the 3,510 spare cells, whose outputs drive nothing. Their 195 flops are out of the scan chains,
  so the nine chains hold the same 21,954 flops as before, in another order, and release 1.3's chain file replaces
  release 1.2's.
- The timing views change again, and the chip's clock tree must be balanced to them:

.. list-table:: Mean register latency in the timing views (ns)
   :header-rows: 1

   * - clock, corner
     - release 1.2
     - release 1.3
     - change
   * - ``core_clk``, slow
     - 5.369
     - 5.440
     - +0.071
   * - ``core_clk``, typical
     - 2.947
     - 2.990
     - +0.043
   * - ``core_clk``, fast
     - 1.952
     - 1.981
     - +0.029
   * - ``reg_clk``, slow / typical / fast
     - 2.266 / 1.248 / 0.827
     - 2.113 / 1.171 / 0.779
     - -0.153 / -0.077 / -0.048

A chip tree balanced to release 1.2 would see release 1.3's ``core_clk`` port registers clocked up to 0.07 ns late
and its ``reg_clk`` ones up to 0.15 ns early. The spread of ``core_clk`` insertion in the views grows from release
1.2's to 5.165 to 5.941 ns at the slow corner. Against the views' own budgets the worst slack of each group is:

.. list-table:: Worst setup slack at the slow corner and hold slack at the fast corner, func (timing views, ns)
   :header-rows: 1

   * - ports
     - setup, release 1.2
     - setup, release 1.3
     - hold, release 1.2
     - hold, release 1.3
   * - ``cap_in_data``
     - 1.329
     - 1.188
     - 0.152
     - 0.125
   * - ``cap_out_data``
     - 0.837
     - 0.623
     - 0.205
     - 0.197
   * - ``in_data``
     - 2.658
     - 2.338
     - 0.217
     - 0.196
   * - ``out_data``
     - 2.047
     - 2.427
     - 0.153
     - 0.168
   * - ``reg_rdata``
     - 3.668
     - 3.970
     - 0.788
     - 0.686

The block draws 310.2 mW on the workload, 1.0 mW of it in the spare flops (run 019). What the chip does not redo:
the floorplan slot, the pin connections, the supply connections and the GDS's labels stay as they are for releases
1.1 and 1.2.

A later metal-only change redraws only the block's metal and via layers. The chip then takes its new views,
netlists and GDS as for any release, and the block's base layers stay as release 1.3's.

Release 1.2
-----------

Release 1.2 is a second layout of release 1.1's netlist. ``make r12-handoff`` builds the same views from it into
``build/cfr_r12/handoff/`` and checks them as above, with the supply labels, and ``make r12-handoff-report``
prints their figures. ``make r12-compare-lef`` holds its LEF to release 1.1's. Read from the views of run 016:

- The outline, the pin table, the LEF's pins, the supply straps and feed points, the supply pin shapes and their
  labels, and the SDC are release 1.1's. The LEF's obstructions differ.
- The nine scan chains hold the same flops in another order (2,733 and 2,734 flops on ``core_clk``, 83 on
  ``reg_clk``), so release 1.2's chain file replaces release 1.1's.
- The timing views change, and the chip's clock tree must be balanced to them. The registers are clocked later
  against the clock pin, not earlier as the plan expected, since the trunk's two stages take 1.3 ns at the slow
  corner:

.. list-table:: Mean register latency of ``core_clk`` in the timing views (ns)
   :header-rows: 1

   * - corner
     - release 1.1
     - release 1.2
     - change
   * - slow
     - 4.987
     - 5.369
     - +0.382
   * - typical
     - 2.754
     - 2.947
     - +0.193
   * - fast
     - 1.832
     - 1.952
     - +0.120

A chip tree balanced to release 1.1 would see release 1.2's port registers clocked up to 0.38 ns late: hold at the
block's registers that take ``in_`` and ``cap_in_`` loses that much, and so does setup at the chip's flops that
take ``out_`` and ``cap_out_``.
``reg_clk``'s mean latency is 2.266, 1.248 and 0.827 ns (release 1.1: 1.579, 0.882 and 0.585 ns). Against the views'
own budgets, which count from the mean arrival, the worst slack of each group is:

.. list-table:: Worst setup slack at the slow corner and hold slack at the fast corner, func (timing views, ns)
   :header-rows: 1

   * - ports
     - setup, release 1.1
     - setup, release 1.2
     - hold, release 1.1
     - hold, release 1.2
   * - ``cap_in_data``
     - 1.445
     - 1.329
     - 0.117
     - 0.152
   * - ``cap_out_data``
     - 0.207
     - 0.837
     - 0.305
     - 0.205
   * - ``in_data``
     - 2.644
     - 2.658
     - 0.164
     - 0.217
   * - ``out_data``
     - 1.874
     - 2.047
     - 0.190
     - 0.153
   * - ``reg_rdata``
     - 5.524
     - 3.668
     - 0.682
     - 0.788

The block draws 306.1 mW on the workload (312.8 mW in release 1.1), and its static drop is 0.43% on VPWR
(run 016). What the chip does not redo: the floorplan slot, the pin connections, the supply connections and the
GDS's labels stay as they are for release 1.1.

Outline and pins
----------------

The die is 2,639.02 x 1,765.28 um with its origin at the lower left corner. Signal pins lie on the die edge, on
met2 (0.14 x 0.49 um) along the north and south edges and on met3 (0.80 x 0.30 um) along the west and east edges.
Positions are pin centres.

.. list-table:: Pins (layout of run 010, ``make handoff-report``)
   :header-rows: 1

   * - port
     - dir
     - side
     - layer
     - position (um)
   * - ``in_data[31:0]``, ``in_valid[0]``, ``in_phase[0]``
     - in
     - west
     - met3
     - y 555.22 to 600.10
   * - ``core_clk``
     - in
     - west
     - met3
     - y 875.50
   * - ``core_rst_n``
     - in
     - west
     - met3
     - y 880.94
   * - ``in_data[63:32]``, ``in_valid[1]``, ``in_phase[1]``
     - in
     - west
     - met3
     - y 1,156.34 to 1,201.22
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``
     - in
     - north
     - met2
     - x 25.07 to 38.87
   * - ``reg_addr[11:0]``
     - in
     - north
     - met2
     - x 43.47 to 94.07
   * - ``reg_wdata[31:0]``
     - in
     - north
     - met2
     - x 98.67 to 241.27
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - north
     - met2
     - x 245.87 to 393.07
   * - ``cap_out_data[127:0]``, ``cap_out_valid``, ``cap_out_frame``
     - out
     - north
     - met2
     - x 1,259.71 to 1,378.39
   * - ``out_data[31:0]``, ``out_valid[0]``, ``out_phase[0]``
     - out
     - east
     - met3
     - y 555.22 to 600.10
   * - ``out_data[63:32]``, ``out_valid[1]``, ``out_phase[1]``
     - out
     - east
     - met3
     - y 1,156.34 to 1,201.22
   * - ``test_mode``, ``scan_en``, ``scan_in[8:0]``
     - in
     - south
     - met2
     - x 25.07 to 71.07
   * - ``scan_out[8:0]``
     - out
     - south
     - met2
     - x 75.67 to 112.47
   * - ``cap_in_data[127:0]``, ``cap_in_valid``, ``cap_in_frame``
     - in
     - south
     - met2
     - x 1,259.71 to 1,378.39

Bus bits rise in position with their index, so bit 0 is at the first position given, and each ``cap_out_`` bit sits
at the x of its ``cap_in_`` bit.

Clocks and port timing
----------------------

The clock insertion delay is measured from the block's clock pin with no slew there. The view gives the nominal
delay to the earliest and the latest register (its clock tree paths), and the session that writes it gives the mean
register latency, from which the port budgets count. To align the block's registers with its own, the chip's tree
must deliver each clock to the block's pin early by the mean figure.

.. list-table:: Clock insertion in ns (layout of run 010, ``make handoff-report``)
   :header-rows: 1

   * - corner
     - core_clk min
     - core_clk max
     - core_clk mean
     - reg_clk min
     - reg_clk max
     - reg_clk mean
   * - ss 1.60 V 100 C
     - 4.835
     - 5.251
     - 4.981
     - 1.544
     - 1.632
     - 1.573
   * - tt 1.80 V 25 C
     - 2.658
     - 2.912
     - 2.751
     - 0.863
     - 0.912
     - 0.879
   * - ff 1.95 V -40 C
     - 1.762
     - 1.915
     - 1.830
     - 0.572
     - 0.605
     - 0.583

The views' setup and hold arcs carry the block's own 5% on-chip variation. Their delay arcs (clock tree paths and
clock-to-output) are nominal, so the chip must apply its own cell-delay derate to them, and no check derate to the
block. Clock uncertainty is the chip's to add.

The port budgets count from the mean clock arrival. The external delay is the chip's share, and the block has the
rest of the period. The block uses that share less its worst setup slack, read in the functional mode at the slow
corner. Hold slack is given at the fast corner, where it is least.

.. list-table:: Port budgets, functional mode, ns (layout of run 010, ``make handoff-report``)
   :header-rows: 1

   * - ports
     - clock
     - external
     - block's share
     - used
     - setup slack (ss)
     - hold slack (ff)
   * - ``in_data``, ``in_valid``, ``in_phase``
     - core_clk
     - 3.700
     - 5.601
     - 3.105
     - 2.495
     - 0.164
   * - ``out_data``, ``out_valid``, ``out_phase``
     - core_clk
     - 4.200
     - 5.101
     - 3.034
     - 2.067
     - 0.190
   * - ``cap_in_data``, ``cap_in_valid``, ``cap_in_frame``
     - core_clk
     - 4.600
     - 4.701
     - 3.416
     - 1.285
     - 0.117
   * - ``cap_out_data``, ``cap_out_valid``, ``cap_out_frame``
     - core_clk
     - 4.600
     - 4.701
     - 4.138
     - 0.562
     - 0.300
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 10.000
     - 10.000
     - 4.021
     - 5.979
     - 0.129
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 10.000
     - 10.000
     - 4.454
     - 5.546
     - 0.676
   * - ``scan_in[7:0]``
     - core_clk
     - 2.325
     - 6.975
     - 5.029
     - 1.946
     - 0.217
   * - ``scan_in[8]``
     - reg_clk
     - 5.000
     - 15.000
     - 4.143
     - 10.857
     - 0.928

- These slacks are read without a driving cell at the inputs, as the views are, and against the constraints' minimum
  input delay of zero. Hold is met this way at every port and corner. The least hold slack is 0.117 ns, on
  ``cap_in_data`` at the fast corner.
- ``scan_out`` and ``scan_en`` have no arcs in the functional mode, since ``test_mode`` and ``scan_en`` are held low
  there. In the shift mode every port has 10 ns each way at 25 MHz. ``scan_en`` has setup and hold arcs against
  both clocks there (Scan below) and the least setup slack of the mode's ports, 10.25 ns at the slow corner; the
  next is ``scan_out[7:0]`` with 24.4 ns. These two figures are from the views of this layout built again in run
  036.
- Every input is expected to be driven by a cell like ``sky130_fd_sc_hd__buf_4``, and every output sees 20 fF.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and are released through a two-flop synchronizer in each domain.
Each must stay low for at least 40 ns (Calcite-CFR interface, Resets), and both are held high through a scan test.
The constraints bound their paths to one ``core_clk`` period (9.3006 ns) by set_max_delay, which leaves 5.102 ns of
slack on ``reg_rst_n`` and 5.770 ns on ``core_rst_n`` at the slow corner. The views carry these paths as setup arcs
against both clocks, which the check does not compare. The chip should time both resets as asynchronous inputs,
bounded as here, and not by these arcs.

Supply
------

The block has no supply pins below met5. Its met5 straps run west to east across the block, 3.20 um wide at a pitch
of 27.20 um, and the chip's grid must meet them at both ends. Each end is a pin shape 4 um long in the LEF, with the
source point of sign-off (``signoff/cfr_power.toml``) at its centre.

.. list-table:: Feed points (layout of run 010, ``make handoff-report``)
   :header-rows: 1

   * - net
     - straps
     - west end (x, um)
     - east end (x, um)
     - y of the straps (um)
   * - VPWR
     - 64
     - 31.86 to 35.86
     - 2,607.76 to 2,611.76
     - 32.64 to 1,746.24
   * - VGND
     - 65
     - 18.29 to 22.29
     - 2,621.33 to 2,625.33
     - 19.04 to 1,759.84

The block draws 312.8 mW on the workload at 107.52 MHz (tt 25 C), 174 mA at 1.8 V, or 1.4 mA a feed point on
average (run 010). With the feed points as the only sources its static drop is 0.46% (8.25 mV) on VPWR and 0.39%
(6.99 mV) on VGND (run 010). The drops of the block and the chip add against the 3% limit per rail, so the chip's
grid may take at most 2.54% on VPWR and 2.61% on VGND up to these points.

Scan
----

A scan test holds ``test_mode`` and both resets high and runs both clocks at 25 MHz, in phase at the block's
registers (each clock delivered early by its mean register latency, as under Clocks and port timing). ``scan_en`` is
high while the chains shift and low at each capture edge. ``scan_out`` is low while ``test_mode`` is low. The order
of the flops is in ``cfr_scan_chains.txt``.

The tester must change ``scan_en`` only between 0 and 10 ns after a rising edge of the shift clocks, counted like
every port budget from the mean register latency. It is then stable from 30 ns before each rising edge until that
edge. ``cfr_shift.sdc`` times this window at ``scan_en``'s every endpoint, the scan enable of each flip-flop and the
test enable of each clock gate in both clock domains, and the capture edge's functional paths at the shift period.
The shift views carry it as setup and hold arcs of ``scan_en`` against both clocks. ``scan_en`` reaches its
endpoints through a buffer tree that the layout's repair builds (14.66 ns from the pin to the farthest scan enable
at the slow corner in release 1.5, run 036), so the window's margin lies mostly in setup.

.. list-table:: Margin of ``scan_en`` on the window, ns (views of run 036, ``make handoff-report`` and the
   ``make <release>-handoff-report`` of each release)
   :header-rows: 1

   * - release
     - setup slack, ss
     - hold slack, ff
   * - 1.0
     - 10.250
     - 0.217
   * - 1.1
     - 10.404
     - 0.217
   * - 1.2
     - 10.126
     - 0.473
   * - 1.3, 1.4
     - 8.611
     - 0.297
   * - 1.5
     - 12.065
     - 0.197

The setup figure includes the paths that the constraints time against the other clock's budget, which keep the
shift period as their bound. A ``scan_en`` change may therefore come this much later than 10 ns, or this much
earlier than the edge, and still be captured as intended.

.. list-table:: Scan chains (layout of run 010, ``make handoff-report``)
   :header-rows: 1

   * - chains
     - clock
     - scan in and out
     - flops
   * - 0, 2, 5
     - core_clk
     - ``scan_in[k]`` to ``scan_out[k]``
     - 2,733 each
   * - 1, 3, 4, 6, 7
     - core_clk
     - ``scan_in[k]`` to ``scan_out[k]``
     - 2,734 each
   * - 8
     - reg_clk
     - ``scan_in[8]`` to ``scan_out[8]``
     - 83

SRAM estimates
--------------

The SRAMs have a typical view only. Inside the block their timing is scaled by the kit cells' slow-to-typical delay
ratio (2.2 late and 0.6 early, with the 5% on-chip variation on top), and their power is the 8 and 6 mW of the
specification. Every figure that touches an SRAM is therefore an estimate: the views' minimum period of
``core_clk``, the block's internal slack, its power, current and IR drop. The port arcs start or end at flip-flops
and contain no SRAM arc.

The view check
--------------

``scripts/check_views.py`` holds the hand-off folder to the layout. It checks that:

- the LEF's outline and every signal pin (layer, shape, place and direction) equal the final DEF's, and that the
  supply pins lie on met5 at the ends of the DEF's straps, each around exactly one source point of sign-off.
- every port of the three netlists is in the LEF and in each timing view with the same direction, and the netlists'
  instance counts match the DEF.
- each timing view's setup, hold and clock-to-output arcs at no slew and no load agree with the block's own timing
  from the same session (the ``.ports`` file) within 25 ps, and no port arc of a view lacks a measured path.
- the SPEF files are the layout's, the SDC are the constraints' own with all that they source, the scan chain
  flops are in the netlist, and the GDS holds the SRAMs under their kit names and a label for every DEF pin.

A view that cannot be read fails the check. The tolerance of 25 ps comes from the views of the layout of run 010,
as ``make handoff`` prints them. Setup and hold agree with the block to 0.1 ps and the early clock-to-output to
1.1 ps. The late clock-to-output of the views is up to 13.5 ps longer than the block's at the slow corner (8.2 ps at
typical, 3.3 ps at fast), so 25 ps leaves about twice that. On the layout of runs 007 and 008, a slow view written
from the typical corner's SPEF differed from the block by up to 0.40 ns. On that of run 010, the typical view put
in place of the slow one differs by up to 4.08 ns. Both fail the check.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make handoff``
     - builds the layout where it is out of date, every view in ``build/cfr/handoff/``, and runs the view check
   * - ``make handoff-report``
     - the same, and prints the pin table, clock insertion, port budgets and scan chains of these notes
   * - ``make final``, ``make gds``
     - the routed database, DEF, netlist and GDS in ``build/cfr/pnr/``
   * - ``make eco1-handoff``, ``make eco1-handoff-report``
     - the same for release 1.1, from the ECO layout in ``build/cfr_eco1/pnr/``, views in ``build/cfr_eco1/handoff/``

With the layout up to date, ``make handoff`` takes about 70 s at four threads: one session for the abstract and
netlists, six for the timing views and 18 s for the check.

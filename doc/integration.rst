Integration notes
=================

These notes are for placing ``cfr`` in the digital front end. The block is a flat hard macro on sky130
(sky130_fd_sc_hd), 2,639.02 x 1,765.28 um, with ten SRAMs inside. Ports, registers and resets are in the interface
notes, and the numerics and timing in the specification.

Views
-----

``make handoff`` builds every view into ``build/cfr/handoff/`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``cfr.gds``
     - cells and SRAMs merged, pin shapes on the pin and label datatypes
   * - LEF
     - ``cfr.lef``
     - abstract with pins on met2 to met4 and the met5 supply straps
   * - Liberty
     - ``cfr_ss_100C_1v60.lib``, ``cfr_tt_025C_1v80.lib``, ``cfr_ff_n40C_1v95.lib``
     - one timing model per corner, each written in a session of its own
   * - netlist
     - ``cfr.v``
     - the routed netlist without fill and tap cells
   * - SPEF
     - ``cfr_slow.spef``, ``cfr_typical.spef``, ``cfr_fast.spef``
     - extracted with sky130A's max, nominal and min rules
   * - SDC
     - ``cfr_func.sdc``, ``cfr_shift.sdc``, ``cfr_common.sdc``
     - the block's own constraints by mode

Every SRAM timing figure rests on the macros' typical-only Liberty, scaled in the constraints by the kit cells'
slow-to-typical delay ratio (2.2 late, 0.6 early, with the 5% OCV on top), and is an estimate.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, middle
     - ``core_clk``, ``core_rst_n``; ``in_`` lane 0 below the west pulse table, lane 1 above it
   * - east
     - ``out_``, lane 0 below the east pulse table, lane 1 above it
   * - south, middle
     - ``cap_in_`` in the capture channel
   * - north, middle
     - ``cap_out_``, each bit at the x of its ``cap_in_`` bit
   * - north, west end
     - ``reg_clk``, ``reg_rst_n``, ``reg_``
   * - south, west end
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's registers, so the top's tree must deliver
``core_clk`` and ``reg_clk`` to the pins with the latency that the block's Liberty shows as the clock insertion.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block (func)
     - shift
   * - ``in_``
     - 3.7 ns input delay on core_clk
     - 10 ns
   * - ``out_``
     - 4.2 ns output delay on core_clk
     - 10 ns
   * - ``cap_in_``, ``cap_out_``
     - 4.6 ns each way on core_clk
     - 10 ns
   * - ``reg_``
     - 10 ns each way on reg_clk
     - 10 ns
   * - ``scan_``, ``test_mode``
     - 2.3 ns (a quarter of the period), held by case analysis in func
     - 10 ns

Every input is expected to be driven by a cell like ``sky130_fd_sc_hd__buf_4`` and every output sees 20 fF.
``core_rst_n`` and ``reg_rst_n`` are asynchronous and are bounded by set_max_delay only.

Power
-----

The block has no supply pins of its own below met5. Its met5 straps run east to west across the whole block, and
the top's grid must meet them at their west and east ends. ``signoff/cfr_power.toml`` lists those feed points, and the
static drop limit of 3% per rail was checked with them as the only sources. The drop limits of the block and the top
add, so the top's own drop budget must leave room for the block's figure in the run table.

Scan
----

Nine chains: 0 to 7 on core_clk (about 2,430 flip-flops each) and 8 on reg_clk (83). In shift mode ``test_mode`` and
``scan_en`` are high, both clocks run at 25 MHz and both resets are held high. ``scan_out`` is low while ``test_mode``
is low. The chain order of the last build is in ``build/cfr/pnr/scan_chains.txt``.

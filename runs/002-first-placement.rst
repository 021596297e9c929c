002 and 003: first placement on the ring floorplan
==================================================

Run 002 placed the first full-size netlist on the ring floorplan (commit a5ede68). The outline came to 2613.7 x
1743.5 um of core from 56.2% utilization, and every region started at or below 60% (highest 0.602, the north-east end
channel). After the place stage, utilization had risen to 0.69, and the worst setup slack in the functional mode was
-2.34 ns with 521 failing endpoints:

.. code-block:: text

   -2.34  75 ends  u_stage1.u_lane1.gen_generator[1].u_generator.u_product_q   complex product final adder
   -1.72   1 end   u_stage1.u_lane0.u_detector.peak_found
   -1.18  24 ends  u_stage1.u_lane0.u_regrowth.u_magnitude.u_squares
   -1.07   4 ends  u_stage1.u_lane0.u_peak_error.u_scale
   -0.54  15 ends  u_registers.u_file.read_data

The worst path held a full adder driving 131 fF through 1.96 ns, behind buffers that slew repair had put in. The
stage repaired slew, load and fanout only, against a 0.5 ns transition limit that the SDC set on every pin to replace
the SRAM views' 0.04 ns pin limit. At the slow corner that limit buffered most nets of any length, which took 0.26 mm2
of cells, and nothing repaired setup.

For run 003 (commit 35ebb11) the blanket limit was dropped, since the run-time copy of the SRAM views already gives
their pins the views' own 0.5 ns default, and the place stage now repairs setup after repair_design. The register
port's holding registers got a bound of two core_clk periods, since the core side uses them only from the second edge
after it samples the request flag. scan_en's setup paths, which no sign-off mode has, were left out of the layout's
own variant of the SDC.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing ends
     - utilization after place
   * - 002
     - -2.34
     - -203.4
     - 521
     - 0.69
   * - 003
     - +0.28
     - 0.0
     - 0
     - 0.58

Not checked at this stage: hold at the fast corner, clock tree, routing.

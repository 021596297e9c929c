001: first synthesis at full size
=================================

The whole RTL, at G = 3 with ten SRAMs, was synthesized for both kits with the functional constraints (commit
a5ede68, ``make synth synth-ihp``).

.. list-table::
   :header-rows: 1

   * - kit
     - cells
     - registers
     - area with SRAMs (um2)
     - timing estimate of synthesis
   * - sky130_fd_sc_hd, ss 100 C 1.60 V
     - 90,338
     - 19,546
     - 3,268,929
     - missed by 0.60 ns (clip gain product)
   * - IHP SG13G2, slow 1.08 V 125 C
     - 136,322
     - 19,546
     - 3,296,777
     - met with 0.25 ns to spare

The sky130 count is 5% above the planned 86,000 cells, so G stays at 3 and the planned figure stands. Standard cells
take 1.06 mm2 of the 3.27 mm2, close to the plan's 1.05 mm2. The twelve pulse generators (about 3,330 cells each) and
the registers that synthesis keeps (registers are never merged, so that they keep their RTL names) make up most of the
difference. Both counts are far inside the locked ceilings (172,000 and 240,000 cells).

The IHP netlist has half as many cells again for the same area, since its adders map to smaller cells.

Kit mapping
===========

The RTL names kit cells in one place only, a thin layer of wrappers with the same module names and ports for both
kits. ``rtl/kit/sky130/`` holds the sky130 versions and ``rtl/kit/ihp/`` the IHP SG13G2 ones, and the file list
(``rtl/cfr_sky130.f`` or ``rtl/cfr_ihp.f``) selects the kit. All other logic is mapped by synthesis, which infers no
clock gates and no latches of its own. The only clock cells outside the wrappers are the clock tree buffers, which
the layout inserts.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - function
     - sky130 cells
     - IHP cells
     - instances (G = 3)
   * - cfr_sram_512x32
     - delay line, port 0 writes, port 1 reads
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
   * - cfr_sram_256x32
     - pulse table, port 0 reads and writes, port 1 reads
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 6
   * - cfr_clock_gate
     - latch-based clock gate with test enable
     - sky130_fd_sc_hd__sdlclkp_4
     - sg13g2_slgcp_1
     - 31 (12 generators, 18 counters, the register file)
   * - cfr_sync
     - two-flop synchronizer, reset to 0
     - 2 x sky130_fd_sc_hd__dfrtp_1
     - 2 x sg13g2_dfrbpq_1
     - 3 (request, acknowledge, reg_rst_n into core_clk)
   * - cfr_reset_sync
     - reset synchronizer with test bypass
     - 2 x sky130_fd_sc_hd__dfrtp_1, sky130_fd_sc_hd__mux2_1
     - 2 x sg13g2_dfrbpq_1, sg13g2_mux2_1
     - 2 (core_clk, reg_clk)

Inside every SRAM wrapper the macro instance is ``u_macro``. The synchronizer flops are ``u_meta`` and ``u_hold``,
the bypass mux is ``u_bypass`` and the clock gate cell is ``u_gate``. The floorplan and constraint scripts find
them by these names.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - sky130 macro
     - size (um)
     - IHP macro
     - size (um)
   * - delay line
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.5
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
   * - pulse table
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.8 x 397.5
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0

The sizes are those of each macro's LEF view in its kit. The sky130 macros have one read-write port and one read
port, with active-low selects. The IHP macros have two read-write ports with active-high enables, a bit mask and a
BIST port each. Both ports of every macro are clocked by ``core_clk``.

.. list-table:: cfr_sram_512x32 pins
   :header-rows: 1

   * - wrapper port
     - sky130 pin
     - IHP pin
   * - clk
     - clk0, clk1
     - A_CLK, B_CLK
   * - write_enable
     - csb0 (inverted)
     - A_MEN, A_WEN
   * - write_address[8:0]
     - addr0
     - A_ADDR
   * - write_data[31:0]
     - din0
     - A_DIN
   * - read_enable
     - csb1 (inverted)
     - B_MEN, B_REN
   * - read_address[8:0]
     - addr1
     - B_ADDR
   * - read_data[31:0]
     - dout1
     - B_DOUT

.. list-table:: cfr_sram_256x32 pins
   :header-rows: 1

   * - wrapper port
     - sky130 pin
     - IHP pin
   * - clk
     - clk0, clk1
     - A_CLK, B_CLK
   * - port0_enable
     - csb0 (inverted)
     - A_MEN
   * - port0_write_enable
     - web0 (inverted)
     - A_WEN, and A_REN inverted
   * - port0_address[7:0]
     - addr0
     - A_ADDR
   * - port0_write_data[31:0]
     - din0
     - A_DIN
   * - port0_read_data[31:0]
     - dout0
     - A_DOUT
   * - port1_enable
     - csb1 (inverted)
     - B_MEN, B_REN
   * - port1_address[7:0]
     - addr1
     - B_ADDR
   * - port1_read_data[31:0]
     - dout1
     - B_DOUT

Pins without a wrapper port are tied:

- sky130: ``wmask0`` to all ones, since every write stores a whole word. In the delay line ``web0`` is tied low
  (port 0 only writes) and ``dout0`` is left open.
- IHP: ``A_DLY`` and ``B_DLY`` high, as the macro's datasheet requires. Every BIST input (``*_BIST_EN``,
  ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``)
  low. ``A_BM`` all ones on a port that writes, ``B_BM`` and ``B_DIN`` low and ``B_WEN`` low on the read-only
  port. In the delay line ``A_REN`` is low and ``A_DOUT`` is open.

Read timing
~~~~~~~~~~~

Both kits latch address, data and enables at the rising edge e, and a word written at e is seen by reads latched at
e+1 or later. The sky130 macros write at the falling edge after e (the kit's Verilog model), the IHP macros at e.
They differ most in when read data appears. The figures below are the clock-to-data delays of each macro's Liberty
view, over the view's whole table of clock slew and load.

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit
     - read data valid
     - Liberty view
   * - cfr_sram_512x32
     - sky130
     - 0.38 to 0.53 ns after the falling edge after e
     - sky130A sky130_sram_macros, sky130_sram_2kbyte_1rw1r_32x512_8, TT 1.8 V 25 C (the only corner)
   * - cfr_sram_256x32
     - sky130
     - 0.34 to 0.48 ns after the falling edge after e
     - sky130A sky130_sram_macros, sky130_sram_1kbyte_1rw1r_32x256_8, TT 1.8 V 25 C (the only corner)
   * - cfr_sram_512x32
     - IHP
     - 6.45 to 6.86 ns after e (2.35 to 2.51 ns at the fast corner)
     - ihp-sg13g2 sg13g2_sram, RM_IHPSG13_2P_512x32_c2_bm_bist, slow 1.08 V 125 C and fast 1.32 V -55 C
   * - cfr_sram_256x32
     - IHP
     - 5.15 to 5.57 ns after e (1.87 to 2.03 ns at the fast corner)
     - ihp-sg13g2 sg13g2_sram, RM_IHPSG13_2P_256x32_c2_bm_bist, slow 1.08 V 125 C and fast 1.32 V -55 C

At cycle level the two are the same: read data for a read latched at e is captured by a register at e+1. On sky130
that register has half a cycle less its clock-to-output, so every read port drives a register at the macro's pins
with no logic in between, in both kits. The sky130 figures come from a typical view, so the constraints scale them
for the slow and fast corners and every sky130 read path is an estimate.

A read and a write of the same word at the same edge is undefined in both kits. The design never does it: a delay
line reads a fixed distance behind its write, and a pulse table is written only while its stage is idle.

Clock and reset cells
---------------------

.. list-table::
   :header-rows: 1

   * - use
     - wrapper
     - sky130 cell
     - IHP cell
     - pins (the same in both)
   * - clock gate
     - cfr_clock_gate
     - sky130_fd_sc_hd__sdlclkp_4
     - sg13g2_slgcp_1
     - CLK, GATE, SCE, GCLK
   * - synchronizer and reset flop
     - cfr_sync, cfr_reset_sync
     - sky130_fd_sc_hd__dfrtp_1
     - sg13g2_dfrbpq_1
     - CLK, D, RESET_B, Q
   * - reset bypass mux
     - cfr_reset_sync
     - sky130_fd_sc_hd__mux2_1
     - sg13g2_mux2_1
     - A0, A1, S, X (X = A1 when S is high)
   * - clock tree buffers
     - none, inserted by the layout
     - sky130_fd_sc_hd__clkbuf_4, sky130_fd_sc_hd__clkbuf_8, sky130_fd_sc_hd__clkbuf_16
     - none
     - A, X

Both clock gates hold GATE OR SCE in a latch that is open while CLK is low and give GCLK = CLK AND latch. SCE is
tied to ``scan_en``, so every gate is open during scan shift. The wrapper uses the strongest sky130 gate because the
largest loads behind one gate are a generator (548 flip-flops in the synthesized netlist) and the register file
(115). The clock tree is built below each gate. IHP offers a single drive strength.

The layout's timing repair after the clock tree may resize a kit cell within its family. In the layout of runs 007
and 008, 17 clock gates are still sdlclkp_4, 12 are sdlclkp_2 and 2 are sdlclkp_1 (the register file's and that of
one stage 2 generator). The scan swap replaces the synchronizer flops with their scan twin
(``sky130_fd_sc_hd__sdfrtp_1``), two of which were then resized to ``sdfrtp_2``, and the core reset's bypass mux
became ``mux2_2``. Instance names stay the same.

The clock tree buffers are the ones that the layout settings give the tree builder, with ``clkbuf_16`` at each
root. The final netlist of runs 007 and 008 has 2,211 clkbuf_4, 801 clkbuf_8 and 686 clkbuf_16 on its clock nets
and no inverter. The IHP reference is synthesized only and gets no clock tree. Its synthesis script names no clock
buffer, and the reference netlist has nothing on its clock nets but the 31 clock gates, so the row has no IHP cell.
IHP SG13G2 has no dedicated clock buffer in any case.

The synchronizer flop on IHP is the variant without the inverted output (``sg13g2_dfrbpq_1``), which avoids a
dangling pin. Both flops have a scan twin (``sky130_fd_sc_hd__sdfrtp_1``, ``sg13g2_sdfrbpq_1``) for the scan swap.
The bypass mux is a kit cell rather than inferred logic so that it survives synthesis as one named cell.

Check
-----

``scripts/check_kit_mapping.py`` holds the tables above to the wrappers and the kits. Every wrapper in
``rtl/kit/sky130/`` and ``rtl/kit/ihp/``, every kit cell that one instantiates and every macro pin that a wrapper
port drives must appear here under its exact name, each cell and pin must exist in the kit's LEF views, and the clock
tree row must name the buffers of the layout settings. The read timing figures are not checked by it.

Simulation models
-----------------

Our own simulations use behavioural models of the macros and of the five kit cells above, listed in
``rtl/cfr_sky130_sim.f`` and ``rtl/cfr_ihp_sim.f``. These lists are not design file lists and are never
synthesized. They exist for two reasons:

- the kits' macro models print on every access and use ``#`` delays;
- in Verilator the sky130 cell models pass a value through two chained flops at one edge (their sequential
  primitive is evaluated as a blocking update), and the IHP cell models leave their timing-checked inputs undriven,
  so their flops never change.

The models keep the pin names and the cycle behaviour. The sky130 memory model latches its inputs at the rising
edge, writes at the falling edge and updates its read data at the falling edge. The IHP model reads and writes at the
rising edge. Neither models the BIST port or power pins.

030: second spare pass of release 1.5
=====================================

The specification's Release 1.5 section asks for the spare groups to be placed again where the reach at the
+0.30 ns goal, derived on release 1.5's first routed layout, changes them. This run derived that reach, laid the
block out again with groups placed from it, and tried two clock changes on the result. Every layout here ran from
the floorplan to the final stage on 8 threads (the first pass also on 4, which gave the same slack to the
picosecond) in a build folder of its own; sign-off's timing of each was read with ``signoff run
signoff/cfr_r15.toml --only slack``, and the clock figures with the project's clock script (slow corner, no
derates).

Reach at the goal
-----------------

``make r15-spare-reach`` on the first-pass layout (commit 4fd370c, the layout of run 029) and its sign-off slack
(+0.617 ns) wrote ``flow/cfr_r15/spare_reach.tcl``. Sign-off read 0.026 ns less slack than the flow's extraction at
the 95th percentile of 21,953 shared endpoints, so the margin is 0.326 ns; the fix driver is ``fa_1`` on wire of
0.205 fF and 0.525 ohm a micron.

.. list-table:: Reach at the goal (5th percentile of each area's cell slack, less 0.326 ns, against the fix delay)
   :header-rows: 1

   * - area or logic
     - cells
     - 5th percentile slack (ns)
     - reach (um)
     - release 1.3's plan (um, at sign-off's limit)
   * - south band
     - 3,838
     - 1.452
     - 280
     - 194
   * - north band
     - 5,272
     - 1.224
     - 178
     - 209
   * - channels
     - 3,370
     - 1.090
     - 121
     - 208
   * - side gaps
     - 900
     - 1.435
     - 272
     - 206
   * - centre
     - 86,797
     - 1.063
     - 112
     - 173
   * - allocation logic
     - 527
     - 1.247
     - 189 (``nand2_1``), served by the lattice
     - 266
   * - register file
     - 2,691
     - 1.034
     - 102 (``nand2_1``) or 130 (``nand2_2``): critical groups
     - 224, served by the lattice
   * - generator sum logic
     - 1,950
     - 0.576
     - none with either gate; keeps release 1.3's 71 um and its groups
     - 71

The lattice leaves no cell further from a group than the smaller of the plan's 155 um and the centre's reach, here
112 um, so the register file's 102 um with ``nand2_1`` falls short of it and the register file takes groups of its
own with ``nand2_2``.

First and second pass
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (run 029's layout)
     - second pass
   * - groups: band, channel, side gap, centre, critical
     - 36, 20, 6, 80, 41
     - 36, 30, 6, 176, 72 (55 by the sum logic, 17 by the register file)
   * - spare cells, flops (18 cells a group)
     - 3,294, 183
     - 5,760, 320
   * - utilization at the first placement (before the critical groups)
     - 56.92%
     - 57.53%
   * - regions over 60% at the first placement
     - centre 61.4%, south ends 62.5% and 63.0%
     - centre 61.9%, south ends 62.1% and 63.3%
   * - worst setup slack after placement (flow, ss)
     - +0.059 ns
     - -0.130 ns
   * - final utilization
     - 61.55%
     - 62.24%
   * - setup / hold slack, final stage (flow)
     - +0.556 / +0.097 ns (ff)
     - +0.506 / +0.118 ns (ff)
   * - setup / hold slack, sign-off
     - +0.617 / +0.097 ns
     - +0.441 / +0.113 ns
   * - clock levels, insertion (ss)
     - 12, 4.958 ns
     - 16, 5.278 ns
   * - register skew (ss)
     - 0.421 ns
     - 0.475 ns
   * - gated branches over 0.10 ns (ss / ff)
     - 7 / 0
     - 8 (-0.147 to +0.262 ns) / 1 (+0.115 ns)
   * - slowest tree pin (ss), ``core_clk`` / ``reg_clk``
     - 0.484 / 0.394 ns
     - 0.497 / 0.329 ns
   * - derated offset (ss)
     - 0.586 ns
     - 0.544 ns

The regions that take logic (all but the four address channels and the two capture channels, whose partial
blockages cap them near 5%) hold 60.1% of their rows in the first pass and 60.7% in the second, so on this outline
no placement can keep every one of them under 60%.

The spare check on the second pass: the centre's 83,578 cells lie at most 114.4 um from a group (5 beyond the
112 um reach, all at y = 1,288 um, four of them repair buffers), the channels' at most 109.8 um (121), the bands'
at most 97.7 um and the side gaps' 84.4 um. The register file's critical groups covered every one of its 2,204
cells at the critical stage; on the final layout 157 of its 2,636 cone cells lie 133 to 823 um from a critical
group, 143 of them buffers that repair and antenna repair added later. The sum logic has 116 of 1,882 beyond its
71 um, as release 1.3's plan had 43 of 1,950 (listed).

The tree builder gave the second pass 16 levels, with the tree stage's own count at 16 as well; trials 0 to 5 of
run 027, on other placements of the same netlist, also gave 16, and only run 029's placement gave 12. The slowest
``core_clk`` tree pin is now the input of a leaf buffer in the north band fed by a ``clkbuf_16`` over a 938 um net
to five loads; no tree net over 400 um is left on a weaker driver (one net took ``clkbuf_16`` after the keep-out
moves, the case that gave the first pass its slowest pin).

Clock trials on the second pass
-------------------------------

Two changes were tried on the second pass's placement and dropped:

- The spare flops taken off the clock while the tree is built and hung on the nearest leaf buffer of the ungated
  tree after it, on the view that 320 flops spread over the core deepen the tree. The tree builder's own depth went
  from 16 to 14, but the search for leaf buffers took buffers of upper levels too: spare flops hung at level 6,
  register skew 2.730 ns, spare flop clock pins at 0.447 ns, 15 levels.
- Each upper tree net whose loads saw more than 0.25 ns at the tree stage split in two, the far half of the loads
  on a copy of the driver at their centre (51 nets). The parent nets then carried the copies: 3 slew and 1 load
  violation at the final stage (32% over a load limit), register skew 1.154 ns, a tree pin at 1.957 ns, 16 levels
  and 5.908 ns of insertion.

The second pass is kept as it is. It meets the plan's spare reach at the goal everywhere but the five centre cells,
the register file's later buffers and the sum logic (listed), and it keeps the +0.30 ns setup goal; its clock
figures lie in the range of run 027's trials and stay listed.

Not checked: run 020's per-sink tables were not written for these layouts (run 035 later ran both trials again to
the route stage with them); the clock figures of the two dropped
trials are the slow corner's in the functional mode alone; the power of the second pass is sign-off's in the next
run, not measured here.

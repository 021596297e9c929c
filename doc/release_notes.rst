Release notes
=============

The shift constraints of every release time ``scan_en`` from commit 0345d5e on, setup and hold at the slow and fast
corners against every scan enable and clock-gate test enable, with the capture edge's functional paths at the shift
period. Before, they held ``scan_en`` high, so no path from it was timed in either mode. No layout changed: the six
layouts built again from that commit are byte for byte those of their releases, and each met the new timing on
them (run 036). The chip takes the new ``cfr_shift.sdc`` and shift timing views of its release, and the window in
which the tester changes ``scan_en`` (integration notes, Scan).

Release 1.5
-----------

Release 1.5 is release 1.4's function laid out again for a full mask set, with clock gates added where full
operation leaves clocks idle, the clock tree rebuilt and the spare groups placed again for the +0.30 ns goal.
Function, registers and interface are release 1.4's, cycle for cycle: the release 1.4 testbench and model pass
unchanged on its RTL and netlists. The block is a drop-in for release 1.4 with the same outline, pins, pin order, met5
supply pins, macro places and supply grid; its timing views, clock insertion and power change (integration notes).
Releases 1.0 to 1.4 still build and sign off from their own scripts. Release 1.5's layout passed sign-off's record
run with ``SIGNOFF OPEN cfr_r15``, 30 passed and open only on its listed power goal (run 031); run 032 gives
``make signoff`` from a clean checkout.

What changed:

- Each of the twelve pulse-table SRAM ports has its own clock gate, enabled by the port's select, so that a port
  that neither reads nor is written takes no clock edge. The kit's SRAM Liberty charges every edge, selected or not,
  so chip select alone saved nothing. The register port's holding and read data registers (77 flops on ``reg_clk``)
  are gated by the handshake's acceptance and response. Every enable was proved on release 1.4's RTL before it was
  taken (run 026), and the generator sum register, which loads zero rather than holding it, was left ungated.
- The clock tree below release 1.3's trunk is built with ``clkbuf_16`` on every tree net over 400 um, also after the
  keep-out moves, and with no buffer above the leaf level in the south row's middle channel or under stage 2's lane-0
  table. Leaf splits on the routed layout move registers only, and early gated branches are balanced again on the
  first extraction (runs 027, 030).
- The spare groups are placed from release 1.5's own reach at the goal (run 030): a 100 um lattice over the centre,
  more channel groups and critical groups by the register file, 320 groups and 5,760 cells against release 1.4's 195
  and 3,510. The generator sum logic has no reach at the goal and keeps release 1.3's groups beside it (DR-32).
- Power is judged over the workload's stretch in which both stages run (from stage 2's enable at edge 12,866 of
  15,000), where earlier releases were judged over the whole run.

.. list-table:: Release 1.5 against release 1.4 (sign-off runs 031 and 024; release 1.5's first spare pass, run 029)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - first pass
   * - power with both stages running, tt (of it clock network)
     - 340.1 mW (47.5 mW)
     - 326.0 mW (49.3 mW) (listed)
     - 321.5 mW (44.9 mW)
   * - power over the whole workload run, tt
     - 310.2 mW
     - 289.5 mW (run 033, not the locked measure)
     - not measured
   * - setup slack, func, ss
     - +0.427 ns
     - +0.441 ns
     - +0.617 ns
   * - hold slack, func, ff
     - +0.117 ns
     - +0.113 ns
     - +0.097 ns
   * - register skew, insertion and levels at ss (without derates)
     - 0.776 ns, 6.180 ns, 15
     - 0.475 ns, 5.278 ns, 16
     - 0.421 ns, 4.958 ns, 12
   * - gated branches against their reference, ss
     - up to 0.329 ns
     - 35 of 43 within 0.10 ns, eight off by 0.100 to 0.262 ns
     - 36 of 43 within, seven 0.101 to 0.174 ns late
   * - slowest clock tree pin at ss, derated offset
     - 0.472 ns, 0.821 ns
     - 0.497 ns, 0.544 ns
     - 0.484 ns, 0.586 ns
   * - IR drop, VPWR
     - 0.43% (whole run)
     - 0.44% (both stages running)
     - 0.43% (both stages running)

Open after release 1.5, each listed with its figure:

- Power over the window is 326.0 mW against 300 mW (``signoff/pending``). The port gates took 16 mW out; the
  registers' clock pins and the data path load in every cycle of full operation, the setting copies (4.65 mW in
  the window) have no enable in the RTL, and 68 mW of SRAM power is fixed. Over the whole run, as releases 1.2 to
  1.4 were judged, release 1.5 takes 289.5 mW against release 1.4's 310.2 mW (run 033): the port gates save 21.9 mW
  there, since stage 2's tables idle for 86% of the run, which is why the locked goal takes the window (DR-28).
- The clock misses (``r15-clock`` in ``signoff/own_pending``): 0.475 ns of register skew against 0.35, eight gated
  branches 0.100 to 0.262 ns off at the slow corner and one at the fast, 0.497 ns at the slowest tree pin, 16 levels
  against 12, 5.28 ns of insertion against 3.8, 0.544 ns of derated offset (0.092 x 5.28 = 0.49 ns), and 49.3 mW of
  clock power with both stages running against 38 mW. On the first spare pass's placement the same flow gave 12
  levels, 0.421 ns of skew and 44.9 mW; on run 027's other placements 16 levels and 0.370 to 0.471 ns. The tree
  builder's result moves with the placement more than the trials' settings moved it, so the clock targets need a
  structural change that was not found: two tried on the second pass (spare flops hung on the tree after it was
  built, slow upper nets split in two) made it worse and were dropped (run 030). Run 035 ran both again to the
  route stage with the per-sink tables: the spare flops, kept to ungated leaves, took 0.585 ns of skew at the tree
  stage against 0.381 ns, since only 567 ungated leaves were left to take them (up to 284 um away), and the split
  took 1.108 ns.
- The second spare pass costs 0.18 ns of setup slack, 4.5 mW and a starting utilization of 0.5753 against the
  floorplan's 0.56 +- 0.015 (listed under ``r15-floorplan``). Its spare check lists five centre cells 2.4 um beyond
  the 112 um reach, 157 cells of the register file's cone beyond its critical groups (143 of them repair and antenna
  buffers added later), and the sum logic's cells beyond 71 um; the sum logic has no reach at the goal (DR-32), so a
  change there is timed first.
- Three regions of the rows start above 60% at the first placement (centre 61.9%, south ends 62.1% and 63.3%).
  The regions that take logic hold 60.7% of their rows on average, so on release 1.4's outline no placement keeps
  all of them under 60%.
- The trunk's port leg on met3 against its direction (``r15-trunk``), as releases 1.2 to 1.4.

Release 1.4
-----------

Release 1.4 adds two sticky bits to ``STATUS``: bit 8 ``STAGE1_DROP`` and bit 9 ``STAGE2_DROP``, set whenever either
lane's drop counter of the stage counts a peak dropped for lack of a free generator, so that software learns from
one read whether a stage dropped a peak (interface notes). The change is made in the metal and via layers alone, on
release 1.3's routed layout and its spare cells: no base-layer cell is added, removed, moved or resized, and only
mcon, met1, via, met2, via2 and met3 change. Release 1.3 still builds and signs off from its own scripts, byte for
byte. The block replaces release 1.3 at the chip with the same abstract and base layers; its timing views and
netlists are new (integration notes).

What changed:

- 18 of release 1.3's 2,925 logic spares are connected: two ``sdfrtp_1`` as the flags, on their ungated
  ``core_clk`` leaves, with reset on the core reset, scan enable on ``scan_en`` and scan input on their own Q; 13
  gates of the set, clear and read logic; and three buffers that isolate weak taps (specification, Release 1.4).
  All stand in the centre groups beside the register file. 2,907 logic spares remain.
- 46 nets are touched: 18 new nets wired whole, 15 tapped nets that keep their release 1.3 wires and gain a branch
  on met1 to met3, and 13 nets that lose a spare pin or an input and lose only that branch. Every other wire is
  held exactly.
- The timing of the gate list was studied on release 1.3's layout before it was wired (run 021): the flags stand in
  the register file with +1.5 to +1.6 ns at sign-off, and the design's worst path stays release 1.3's.

.. list-table:: Release 1.4 against release 1.3 (sign-off runs 024 and 019)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup slack, func, ss
     - +0.427 ns
     - +0.427 ns (the same path)
   * - hold slack, func, ff
     - +0.117 ns
     - +0.117 ns
   * - setup slack of the flags' data pins, ss
     - (spares)
     - +1.598 and +1.485 ns
   * - setup slack of read_data bits 8 and 9, ss
     - +1.143 and +0.987 ns
     - +0.587 and +0.974 ns
   * - setup slack of stage 1 lane 1's drop counter (bit 0), ss
     - +1.008 ns
     - +0.733 ns
   * - power over the whole workload run, tt
     - 310.2 mW
     - 310.2 mW (listed)
   * - IR drop, VPWR
     - 0.43%
     - 0.43%
   * - cells added, removed, moved
     - 
     - 0, 0, 0 (sign-off's frozen check)
   * - nets rerouted
     - 
     - 46 (at most 46)

What stays open:

- Power: 310.2 mW against 300 mW, as release 1.3 (``signoff/pending``). The figure is taken over the whole workload
  run, in which both stages run only in the last 2,134 of its 15,000 cycles; over that stretch release 1.4 takes
  340.1 mW (run 025).
- The clock of release 1.3, unchanged: 15 levels, 6.18 ns insertion, 0.776 ns register skew, gated branches up to
  0.33 ns, 0.82 ns derated offset, 0.472 ns at the slowest tree pin and 41.8 mW of clock power (listed under
  ``r14-clock``). Run 020 traced the skew to the tree nets in the channel between the south row's lane-0 pulse tables
  and to the ECO round's leaf split; the fix needs a new base-layer layout.
- The trunk's port leg on met3 against its direction (``r14-trunk``), as release 1.3.
- The flags are outside the scan chains: scan can neither set nor observe them, and a test program reaches them only
  through the register port.
- The timing study estimated new wires from pin distances; the wired layout's own extraction and sign-off's agree
  with it in direction but not to the picosecond (runs 021 and 024).

Release 1.3
-----------

Release 1.3 is release 1.2's layout made again with spare cells designed in, so that a later logic fix can be made
in the metal and via layers alone. The function, the registers and the IHP reference are release 1.1's, and
releases 1.0 to 1.2 still build and sign off from their own scripts, byte for byte. The block replaces release 1.2
at the chip physically: the outline, the signal pins and the met5 supply pins are the same, and its abstract
differs from release 1.2's only in its obstructions. Its timing views differ, so the chip's clock tree must be
balanced to them (integration notes).

What changed in the layout:

- 195 groups of 18 spare cells (two each of ``nand2``, ``nor2`` and ``inv_2``, one each of ``and2``, ``or2``,
  ``a21oi``, ``o21ai``, ``xor2``, ``mux2``, ``buf_4``, ``inv_4`` and ``sdfrtp_1``, and three tie cells) stand over
  the floorplan: a line along each band, two in each channel, three in each side gap and a lattice of 80 over the
  centre, spaced by the plan's 145 um or by each area's reach, and 53 groups with ``nand2_2`` and ``nor2_2``
  beside the generator sum logic. Every input is tied, every output open, the flops hang on ``core_clk`` leaves out
  of the scan chains, and every spare cell is fixed and held from repair.
- The reach of a metal fix comes from timing: 173 to 209 um in the areas, 71 um for the sum logic, leaving a fix at
  sign-off's setup limit (specification, Release 1.3).
- The ``core_clk`` trunk is repeated every 600 um in the corridor and ends at its last buffer, so its pins stay
  under 0.25 ns at the slow corner. Clock gates with slow output edges take ``sdlclkp_4``, balancing no longer
  leaves buffers without loads, and leaf nets slower than 0.19 ns on the routed layout are split.

.. list-table:: Release 1.3 against release 1.2 (sign-off runs 019 and 016, clock figures by the project's script)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - power over the whole workload run, of it clock, of it spare flops
     - 306.1 mW, 38.8 mW, none
     - 310.2 mW, 41.8 mW, 1.0 mW
   * - setup slack, func / shift, ss
     - +0.377 / +5.78 ns
     - +0.427 / +4.78 ns
   * - hold slack, ff
     - +0.097 ns
     - +0.117 ns
   * - clock levels, insertion and skew at ss (without derates)
     - 13, 5.796 ns, 0.306 ns
     - 15, 6.180 ns, 0.776 ns
   * - slowest clock tree pin at ss
     - 0.666 ns
     - 0.472 ns
   * - placed cells, starting utilization, IR drop
     - 102,010, 56.07%, 0.43%
     - 105,587, 57.21%, 0.43%

Open after release 1.3, each listed with its figure and the attempts behind it:

- Power is 310.2 mW against the goal of 300 mW (``signoff/pending``), 1.0 mW of it in the spare flops and 3.0 mW
  more than release 1.2's in the clock network. Like every power figure of releases 1.2 to 1.4, it is taken over the
  whole workload run, in which both stages run only in the last 2,134 of its 15,000 cycles.
- The clock misses seven targets (``signoff/own_pending``): 15 levels, 6.18 ns of insertion, 0.78 ns of register
  skew, gated branches up to 0.33 ns from their region, 0.82 ns of derated offset, 0.47 ns at the slowest tree pin
  and 41.8 mW. Release 1.2 met the skew and branch targets; the tree builder's result moved with each placement
  (12 to 18 levels in runs 017 and 018), routing doubled this layout's skew, and balancing did not settle. A limit of
  0.28 ns on every clock pin met the slew target but took the tree to 19 levels (run 018).
- 47 of the sum logic's 1,981 cells, most of them inverters and repair buffers on long nets, lie beyond its 71 um
  reach.
- The spare flops are out of the scan chains, so a change that uses one adds a register that scan does not reach
  unless the change also stitches it in.
- The trunk's port leg runs 97 um on met3 down the die's west edge, as in release 1.2.

Release 1.2
-----------

Release 1.2 is a second layout of release 1.1's netlist, with a clock trunk planned from the floorplan and power
given back. The function, the registers and the IHP reference are release 1.1's, and releases 1.0 and 1.1 still
build and sign off from their own scripts, byte for byte. The block replaces release 1.1 at the chip physically:
the outline, the signal pins, the met5 supply pins and the macros' places are the same, and its abstract differs
from release 1.1's only in its obstructions. Its timing views differ, so the chip's clock tree must be balanced to
them (integration notes).

What changed in the layout:

- ``core_clk`` enters through a trunk of two ``clkbuf_16``, one in the ``in_`` corridor south of the west pulse
  table and one at the core's middle, on met3 and met4 at double width and spacing. The tree builder builds the tree
  below the trunk, through the clock gates, each of which now sits at the centre of the registers that it gates. A
  scripted step holds every gated branch within 0.10 ns of the free registers of its floorplan region.
- Placement and repair give spare slack back for power, the tree aims at 0.20 ns at the slow corner (0.17 ns), and
  a recovery stage takes cells with more than 1.2 ns of slack to the next weaker drive on the routed layout. The
  ECO rounds keep 0.55 ns of setup and 20% of slew and load in hand.

.. list-table:: Release 1.2 against release 1.1 (sign-off runs 016 and 012, clock figures by the project's script)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power over the whole workload run, of it clock
     - 312.8 mW, 44.1 mW
     - 306.1 mW, 38.8 mW
   * - setup slack, func, ss / shift, ss
     - +0.332 / +5.94 ns
     - +0.377 / +5.78 ns
   * - hold slack, ff
     - +0.129 ns
     - +0.097 ns
   * - clock levels, insertion and skew at ss (without derates)
     - 16, 5.354 ns, 0.416 ns
     - 13, 5.796 ns, 0.306 ns
   * - gated branches against their region, ss
     - -0.094 to +0.195 ns
     - -0.089 to +0.081 ns
   * - placed cells, IR drop
     - 101,929, 0.46%
     - 102,010, 0.43%

Open after release 1.2, each listed with its figure and the attempts behind it:

- Power is 306.1 mW against the goal of 300 mW (``signoff/pending``), over the whole workload run, in which both
  stages run only in the last 2,134 of its 15,000 cycles. Registers and SRAMs take 217.6 mW that no layout changes.
- The clock misses four targets (``signoff/own_pending``): 13 levels against 12, 5.80 ns of insertion against 3.8,
  0.64 ns of derated offset between gated and free registers against 0.35, and 38.8 mW of clock power against 38.
  The trunk's two stages take 1.3 ns at the slow corner, and taps with region trees, the plan's structure, came out
  deeper and slower in four trials (run 014).
- The trunk's port leg runs 98 um on met3 down the die's west edge, against met3's direction.
- The centre (60.2%) and the south row's east end (61.0%) start above 60% at the first placement.

Release 1.1
-----------

Release 1.1 adds two sticky bits to ``STATUS``: bit 6 ``STAGE1_REGROWTH`` and bit 7 ``STAGE2_REGROWTH``, set whenever
one of the stage's four regrowth counters counts an event (also at 0xFFFF), cleared by writing one and by the core
reset (interface notes, register map). Every other bit and register behaves as in release 1.0.

The change is an ECO on release 1.0's routed database, which stays as it is: release 1.0's RTL, constraints and
flow scripts are unchanged, and ``make signoff`` still rebuilds and signs off release 1.0 before it. The RTL, model
and testbench changes are patches in ``eco/``. The block has no spare cells, so this is an all-layer ECO, not a
metal-only one: the ECO copies the new logic's 154 cells and two flops into free rows beside the register file,
removes the 42 cells that fed the old read data bits, routes the touched nets again and repairs their timing with
every start cell held in place. No start cell moved or changed size. The outline, the pins and their order, the
supply grid and feed points, the clock tree (but for its two new sinks) and the scan ports are those of release 1.0.

.. list-table:: Release 1.1 against release 1.0 (sign-off runs 012 and 010)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func, ss
     - +0.330 ns
     - +0.332 ns
   * - hold slack, ff
     - +0.128 ns
     - +0.129 ns
   * - setup slack, shift, ss
     - +6.60 ns
     - +5.94 ns
   * - placed cells (without antenna diodes)
     - 101,744 (101,615)
     - 101,929 (101,800)
   * - synthesized cells
     - 89,081
     - 89,073
   * - clock insertion at ss, skew
     - 5.280 ns, 0.496 ns
     - 5.286 ns, 0.496 ns
   * - power on the workload, IR drop
     - 312.8 mW, 0.46%
     - 312.8 mW, 0.46%
   * - ECO changes
     -
     - 227 cells added, 42 removed, 0 resized, 0 moved, 792 nets routed again

The delivered GDS of release 1.1 labels VPWR and VGND on every supply pin shape of the LEF (met5, label and pin
purposes), and the hand-off check requires those labels. Release 1.0's GDS stays as it was signed off, without them.

What changes for the chip: the timing views, netlists, SPEF, GDS and scan chain file of release 1.1 replace those of
release 1.0. Scan chains 2 and 5 hold one flop more (2,734). The port timing at the slow corner moved by up to 0.7 ns
on single capture bus bits, whose nets the router took again round the new cells, and the worst ``cap_out_data``
bit keeps 0.207 ns of its budget at ss (0.562 ns in release 1.0). The integration notes give the figures.

Open after release 1.1, besides what stays open after release 1.0:

- The ECO's router routed again 372 nets that the ECO did not touch, 22 of them clock nets and 11 capture bus nets.
  The capture bus nets among them cut the worst ``cap_out_data`` slack at the slow corner from 0.562 to 0.207 ns.
- The ECO stage did not stop on global-route overflow, as release 1.0's route stage does. Its incremental global
  routing left 8 gcell edges over their adjusted capacity (9 after the timing round), all with free tracks.
- The LEF and the LVS netlist of release 1.1 have not been read by a chip-level router or LVS either.

We keep release 1.1 as released, with both routing points listed. A later ECO on this layout must hold the wires of
every net that it does not touch. It routes only the changed nets, with the other nets' wiring held (for example as
special wiring in a scratch session), and splices the result back into the layout. It must also stop on any
global-route overflow that ``signoff/pending`` does not list. The run record "012: release 1.1 as an ECO on release
1.0" gives the figures in its sections What changed and What failed or went unchecked.

Release 1.0
-----------

Release 1.0 of Calcite-CFR is the sky130 block ``cfr`` at commit 5e9f555, routed to GDS and signed off, with its
hand-off views and the IHP SG13G2 reference synthesis of the same RTL. The release run (run 011) rebuilt
everything from a clean checkout with ``make signoff``: synthesis of both kits, the layout, the hand-off views and
their check, the own checks, the whole sign-off of ``cfr`` and the reference's checks. It gave ``SIGNOFF PASS cfr``
with 31 checks passed (frozen, levels and faults had nothing to judge).

What is signed off in release 1.0
---------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release run
   * - core_clk
     - 107.52 MHz at ss 1.60 V 100 C, 5% OCV, 280 ps setup uncertainty
     - setup slack +0.330 ns (func), +6.60 ns (shift)
   * - hold
     - 50 ps uncertainty, every corner
     - hold slack +0.128 ns (ff -40 C 1.95 V)
   * - throughput and latency
     - 2.0 samples per cycle, at most 600 cycles
     - 2.0 samples per cycle, 584 cycles
   * - clock tree
     - 150 ps slew at register pins (typical), port registers near the mean arrival
     - 122 ps, port skew 0.310 ns, skew 0.496 ns, insertion 5.28 ns at ss
   * - size
     - about 89,000 cells at synthesis for G = 3, ten SRAMs, ceiling 172,000
     - 89,081 synthesized, 101,744 placed
   * - outline
     - die at most 4,658,700 um2
     - 2,639.02 x 1,765.28 um, 4,658,609 um2
   * - static IR drop
     - under 3% per rail
     - 0.46% (estimate)
   * - routing, DRC, LVS
     - met1 to met4 for signals, no violation
     - 0 router violations, 0 DRC markers, LVS passed
   * - power
     - recorded
     - 312.8 mW on the workload, tt 25 C (estimate)

Every figure that touches an SRAM is an estimate: the sky130 SRAMs have a typical-only Liberty view, whose delays and
checks the constraints scale by the kit cells' slow-to-typical ratio (2.2) and fast-to-typical ratio (0.6), with the
5% OCV on top. Their input slew limit of 0.20 ns lies beyond the end of their timing tables (0.04 ns), so those
figures are extrapolated. IR drop and power count the specification's 8 and 6 mW for each SRAM.

The IHP reference synthesizes to 136,479 cells, and the bench passes on its RTL and on its synthesized netlist
from three random starts and from all ones. Its gate-level run on a final netlist has nothing to read, since the
reference is not laid out, and stands in ``signoff/pending``.

What stays open after release 1.0
---------------------------------

- The clock tree reaches the registers in 17 levels, with 5.28 ns of insertion at the slow corner (57% of the
  period) and 0.44 ns of skew at the registers there after routing (sign-off's clock skew figure is 0.50 ns). A
  hand-built trunk, top level and taps was built and measured and came out slower, since the tree builder balances
  each net handed to it on its own (run 009). The clock gates are not copied among their registers, because the tree
  builder's copies lengthened the tree.
- The pulse tables' port 0 enables come from the register file's select, which reaches all six tables, and are not
  driven from beside the pins. Held there, they cost 0.2 ns of setup (run 009).
- Two regions start above 60% at the first placement: the centre at 60.7% and the south row's west end at 61.5%
  (first placement of run 010, the same in run 011). Both route with no overflow.
- Four mutants survive, each changing nothing visible at the ports (verification notes).

Known weaknesses of release 1.0
-------------------------------

- The port budgets assume a buf_4 driving every input. The timing views are written without it; at the ports the
  least hold slack then is 0.117 ns (``cap_in_data``, fast corner), and the chip must meet the views' hold arcs.
- The timing views carry the reset inputs as setup arcs against both clocks. The chip must time the resets as
  asynchronous inputs, as the integration notes say.
- The GDS of release 1.0 has no labels on VPWR and VGND (release 1.1 has them). Sign-off's LVS reads the supplies
  from the layout and passes.
- The LEF abstract has not been read by a chip-level router, nor the LVS netlist run through a chip-level LVS.

Views delivered with release 1.0
--------------------------------

``make handoff`` writes them to ``build/cfr/handoff/`` and ends with ``scripts/check_views.py``, which holds them to
the layout. The integration notes describe each and which step at chip level it serves.

- ``cfr.gds``: the routed block, the SRAMs referenced by their kit names
- ``cfr.lef``: outline, signal pins, met1 to met4 obstructions, supply pins on met5 at the strap ends
- ``cfr_func_<corner>.lib``, ``cfr_shift_<corner>.lib``: timing views at ss, tt and ff, one session each
- ``cfr.v``, ``cfr_physical.v``, ``cfr_lvs.v``: the final netlist without and with physical cells, and with supply
  pins for LVS
- ``cfr_slow.spef``, ``cfr_typical.spef``, ``cfr_fast.spef``, and the SDC of each mode
- ``cfr_scan_chains.txt``: the nine scan chains

Design review
=============

The plan was reviewed from the requirements and the plan alone, by reviewers who had no part in it. Each finding
below was shown with a failing case worked through the plan, and the plan was changed before the RTL was written. A
second review of the plan later added four cases (R2-1 to R2-4), and a review of the signed-off layout five more
(R3-1 to R3-5). The plan's change after release 1.0 (the regrowth status bits, made as an ECO) was reviewed in the same
way (DR-12 to DR-14), and a review of release 1.0's records and sign-off reports added R4-1 to R4-3. The plan of
release 1.2 (a second layout with a planned clock distribution, and power recovery) added DR-15 to DR-18, and a
review of release 1.1 added R5-1 to R5-3. The plan of release 1.3 (spare cells for metal-only changes) added DR-19
to DR-23, and a review of release 1.2 added R6-1 and R6-2. The plan of release 1.4 (peak-drop status bits as a
metal-only change on release 1.3's spare cells) added DR-24 to DR-27, and a review of release 1.3 added R7-1 and
R7-2. The plan of release 1.5 (a base-layer respin for clock and power) added DR-28 to DR-32, and a review of
release 1.4 added R8-1. Bench runs are named by their plusarg; the testbench and
its runs are described in the verification notes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Clip 20000, stage 1 threshold 16000, a clipped run of five samples: after rounding, samples 1 and 3 of the
       flat run qualify as local maxima and the true maximum does not. Two slots are held for 512 cycles and the
       peak is cancelled about 3550 too deep.
     - Stage 1 finds the local maximum on the squared magnitude before the clip, carried from the clip. Threshold and
       error use the clipped sample.
     - runs ``workload`` (10 MHz carriers, clip 1.5 dB above stage 1, every allocation and output checked against
       the model) and ``clip_order`` (the five-sample run gives exactly one allocation)
   * - DR-2
     - medium
     - Isolated peak (17321, 10000), threshold 16000, gain 1: the ideal result rounds to (13857, 8000), whose
       magnitude is above the threshold, so about half of all cancelled peaks count as regrowth and stage 2
       reallocates them.
     - The error aims at T' = T - 3, or 0 below T = 3. The table under-estimates ``1/|x|``, which only deepens the
       cancellation. An isolated peak then leaves at or below T for T >= 2; for T of 0 or 1 each component can keep
       one LSB.
     - run ``isolated``: regrowth counters and stage 2 allocations read zero
   * - DR-3
     - medium
     - Stage 1 is disabled just after a generator starts and a new pulse is written at once. The first writes land
       while the generator still reads the table, are acknowledged and dropped.
     - A table access while the stage is disabled waits, with reg_ack low, until the stage is idle (at most 528
       cycles). While enabled it is refused with a sticky error bit. An idle bit per stage.
     - runs ``table_access`` (disable after a peak, load at once, idle bit while draining) and ``registers``
       (refused access, error bit)
   * - DR-4
     - medium
     - The plan put port 1 on the north and upper east edges, but 7 of the 9 read-address pins of the 512x32 macro
       (7 of 8 on the 256x32) sit on the lower east edge and the south edge's east end. Lane 1's addresses would
       run round the macro.
     - Pin sides taken from the LEF. Every macro has routing access at both ends and both long edges, and each
       address register sits beside its pins.
     - floorplan check in CI (``scripts/check_floorplan.py``: orientation, channels at both ends); global-route
       overflow of runs 005 (23,693 tracks, then 58 after the channel blockages)
   * - DR-5
     - medium
     - If G = 3 placed 100,000 cells, the rule "G nearest to 86,000 cells" picked G = 2, with eight SRAMs where the
       requirements have ten.
     - G stays at 3, the only value with ten SRAMs. The planned cell figure is corrected if the count is far off.
       G goes lower only past the sign-off capacity.
     - run 001 (90,338 cells at the first synthesis, 5% over the plan, G kept at 3)
   * - DR-6
     - high
     - After a core reset the delay lines are read for up to 286 cycles before they are written again. Stale words
       reach stage 2 with valid low, the detector ignored valid, every slot fills with large errors, and in a
       four-state simulation the busy state goes unknown.
     - Every stage output is zero while its delayed valid is low, and no detector qualifies an invalid sample. An
       invalid sample counts as zero magnitude everywhere.
     - run ``reset_core`` (core reset in mid-traffic, valid data from the first cycle after it); gate-level runs
       from random and all-ones starts; the four-state reset simulation
   * - DR-7
     - high
     - core_rst_n falls while reg_ack is high during a read: the core side clears but reg_ack, reset only by
       reg_rst_n, stays high or rises after the core is in reset. With reg_rst_n alone, a request already in the
       core's synchronizer is still performed after the port was reset.
     - Both halves of the handshake are reset by either reset, each released through its own domain's
       synchronizer. The minimum reset length (40 ns) covers both synchronizers.
     - runs ``reset_core``, ``reset_reg`` and ``reset_both`` (each reset in every reg_clk cycle of a read and of a
       write, and an access right after each reset)
   * - DR-8
     - medium
     - One isolated peak: when its slot frees, the clock gate stops the generator with its last product in its
       pipeline, and the sum subtracts it from every later sample. Never-clocked generators hold random values after
       reset.
     - Each generator's output is masked by its delayed busy bit at the generator sum.
     - run ``isolated`` (peaks, then 2000 quiet cycles, every output compared); gate-level runs from random starts
   * - DR-9
     - medium
     - Lane 0 idles for 300 cycles with in_phase held, then streams with a peak at its tenth sample: the slot has
       already advanced to tap 247 and the peak is not cancelled. An odd-length gap shifts every pulse across it.
     - in_phase alternates in every cycle, valid or not. A break zeroes that sample, is counted with a sticky bit,
       and the sequence restarts from that phase.
     - run ``phase`` (phase held in a gap, an odd gap before a peak, counter and sticky bit)
   * - DR-10
     - high
     - With generators taking about 60% of the cells, the stacked table columns left 0.24 mm2 for cells and the
       column middles started at about 69%, above what routes on met1 to met4.
     - Macros in a ring with logic inside and in bands. A region budget from the first synthesis, no region above
       about 60% at the start, and a register hop after each table read so the multipliers can move to free rows.
     - region report after the first global placement (run 002, highest region 60.2%); global-route overflow
       and the sign-off routing check (runs 005 and 007)
   * - DR-11
     - medium
     - Two columns per stage took 2326 of 2550 um, leaving 84 um for the strips, the capture channel and two macro
       interfaces. The halo area was also left out.
     - Row width budgeted as 2 x 683 + 2 x 480 + 4 x 40 + 80 = 2566 um, halos counted.
     - the floorplan stage's width and area sums and the CI floorplan check; channel overflow in run 005
   * - R2-1
     - high
     - A threshold write from 0x3FFF to 0x4000 during traffic, and reg_rst_n alone falls just before a core_clk edge.
       If the core side's handshake flags were cleared asynchronously, the write strobe could fall inside the setup
       window of the threshold bits and leave 0x0000.
     - reg_rst_n reaches the core side only through a two-flop synchronizer, as a synchronous clear. An access due
       before the clear is performed whole, a later one is dropped whole. The holding registers are not reset.
     - run ``reset_reg`` (reg_rst_n in each reg_clk cycle of a threshold write, register read back)
   * - R2-2
     - medium
     - The requester keeps reg_req high while core_rst_n alone is pulsed. With no rule, the access either hangs or
       is performed, and with a pulsed reg_ack a second write could take the old acknowledge.
     - A four-phase handshake: reg_ack is a level held until reg_req falls. A reg_req still high after either reset
       starts a new access, which is performed and acknowledged.
     - runs ``reset_core``, ``reset_reg`` and ``reset_both`` (requests held across resets)
   * - R2-3
     - medium
     - Clip threshold 20000, stage 1 threshold 22000, a peak of 30000 clipped to 20000. If the magnitude before the
       clip were also compared with the threshold, the peak would qualify, and subtracting its error would raise the
       sample to 21999 and add a whole pulse to its neighbours.
     - Stage 1 compares the clipped sample's own magnitude with its threshold and uses the magnitude before the clip
       only against its neighbours.
     - run ``clip_order`` (no allocation for that peak)
   * - R2-4
     - medium
     - The SRAMs have a typical Liberty view only, and a 10% derate does not cover the slow corner: cells slow down
       about 1.7 times or more from typical to ss, 100 C, and a read has only half a cycle.
     - The macros' typical delays and checks are scaled in the constraints by the kit cells' measured slow-to-typical
       delay ratio, on top of the 5% OCV, and every read path is closed with that margin. Figures stay marked as
       estimates.
     - the SDC's SRAM derate (``constraints/cfr_common.sdc``) and the sign-off slack check at the slow corner
       (run 007, +0.294 ns worst)
   * - R3-1
     - medium
     - The clock tree of run 007 had 3,698 buffers in 19 levels and 5.3 ns of insertion at the slow corner (57% of
       the period), with 0.5 ns of skew, so the 5% OCV acts on long uncommon branches and hold repair pays for the
       skew.
     - The tree's slew aim is derived from sign-off's typical-corner limit (0.17 ns at the slow corner, was
       0.135 ns), which halves the buffers. A hand-built trunk, top level and taps with gate copies was built and
       measured and came out slower, since the tree builder balances each listed net on its own. The structure,
       its targets and what bounds it are in the specification's clocking section.
     - run 009 (trials, clock report lines) and the release run's clocks check
   * - R3-2
     - low
     - Placement ends with 15% more cells than synthesis, with no breakdown, and hold is repaired with 0.150 ns of
       margin on estimated wires.
     - Every repair step logs the cells it adds. Hold repair moved to extracted wires took twice the hold cells for
       the same sign-off hold, so the margin on estimates stays. The planned cell figure is corrected to what G = 3
       gives.
     - run 009 (three hold trials), the specification's cell count
   * - R3-3
     - medium
     - No SDC limits the SRAM inputs, whose views' tables end at 0.04 ns, and the pulse tables' port 0 address is
       driven from registers 400 to 700 um away through the table-access multiplexer.
     - Address, mask, data and enable inputs are held to 0.20 ns, derived from a driver beside the pins, in the
       run-time views. The multiplexer and the address registers are placed in a region beside the port 0 pins.
     - run 009 (worst SRAM input slew at each corner) and the release run's electrical check
   * - R3-4
     - medium
     - Global routing left 46 gcell edges over capacity before detailed routing in run 008, and the run table
       recorded no overflow after run 005.
     - Layer adjustments from the congestion map of the north band, more rounds of overflow removal, and a flow stop
       on any edge over capacity that ``signoff/pending`` does not list. The run table gives overflow for every
       routed run.
     - run 009 (congestion trials) and the route stage of every later run
   * - R3-5
     - low
     - The specification had no table of the region budget, and two regions of run 008 started above 60%.
     - The table, generated from the first placement's region report, stands in the specification.
     - ``scripts/region_table.py`` on the release run's report
   * - DR-12
     - high
     - The new fan-in of ``read_data`` bits 6 and 7 replaces release 1.0 gates that then drive nothing and are
       removed. The frozen table keeps placement, which counts a removed cell, and the plan excepted only the two
       new sinks, so the frozen check fails and ``cfr_eco1`` cannot pass. A timing round that resizes a locked
       start cell fails the same way.
     - The ECO stage writes every removed, resized or moved start cell, and ``scripts/frozen_table.py`` writes the
       frozen table from that list, which sign-off's rebuilt check holds to the committed copy. Timing repair holds
       the start cells, so it sizes only new cells. Goals bound the cells added, removed, resized and moved and the
       nets routed again.
     - ``cfr_eco1`` sign-off, checks ``frozen``, ``rebuilt`` and ``goals`` (run 012: 42 removed, 0 resized, 0
       moved, the two new flops as clock tree sinks)
   * - DR-13
     - medium
     - Release 1.0 has ``core_clk`` chains of 2,733 and 2,734 flops. Both new flops in a 2,734-flop chain make it
       2,736 long, and the floorplan and scan check (chains within one flop of each other) fails.
     - One new flop each goes into two of the three 2,733-flop chains, ahead of the chain's flop nearest to it, and
       the ECO stage writes the chain file again from its layout.
     - ``make eco1-check-floorplan`` and the scan shift simulation on the ECO netlist (run 012)
   * - DR-14
     - low
     - A frozen start given as the routed database cannot be read by sign-off, and a check that cannot run fails.
     - The start is release 1.0's routed DEF. The ECO stage reads release 1.0's database and writes only to its own
       build folder.
     - ``cfr_eco1`` sign-off, check ``frozen`` (run 012)
   * - R4-1
     - low
     - README, specification and release notes give 101,744 placed cells, while the target check of run 011 prints
       101,615.
     - Both count the same DEF. Sign-off's placed cells leave out fill, taps and SRAMs and keep the 129 antenna
       diodes. The target check also leaves out the diodes. The documents now name both.
     - the specification's cell count, run 012's record
   * - R4-2
     - medium
     - The release records give the worst slack per mode and corner but no worst paths. The worst setup path at ss
       starts at a busy-mask flop on a gated clock branch that arrives 0.86 ns after the capture clock.
     - The release 1.1 record gives the three worst setup paths at ss and hold paths at ff of both releases, from
       sign-off's reports (``scripts/worst_paths.py``), with the cost of that path and what would be tried next.
     - run 012's record
   * - R4-3
     - medium
     - The delivered GDS has no labels on VPWR and VGND, so a chip-level LVS cannot find the block's supplies.
     - The GDS merge labels every supply pin shape of the block's LEF on met5's label purpose. The hand-off check
       requires the labels in release 1.1 and failed on a missing one. Release 1.0's GDS stays as signed off.
     - ``make eco1-handoff`` and the ``cfr_eco1`` sign-off's LVS on the labelled GDS (run 012)
   * - DR-15
     - high
     - Insertion falls from 5.29 ns to at most 3.8 ns, so the registers are clocked at least 1.49 ns earlier against
       the pin. Sign-off's port budgets count from the mean register arrival and still pass, and the frozen check sees
       no timing, but a chip tree balanced to release 1.1 would lose about 0.7 ns of hold at the flops that take
       ``out_`` and ``cap_out_`` at the fast corner.
     - Release 1.2 is a physical drop-in only. The integration notes give the mean register arrival at each corner
       beside release 1.1's and say that the chip's tree must be balanced to the new views. As built, the mean
       arrival moved the other way, 0.38 ns later at the slow corner in the timing views, which the chip must follow
       as well.
     - the hand-off view check of release 1.2 beside release 1.1's, the clock figures of both (run 016), and the
       integration notes
   * - DR-16
     - high
     - About seven of the twelve levels lie above the taps, leaving about five below. Two five-stage branches can
       differ by 0.5 ns, the gate adds its own delay, and the tree builder run on tap nets does not balance gated
       against free branches. A mean without derates at one corner also does not bound the derated offset that cost
       release 1.1 0.76 ns.
     - Each gated branch is balanced on its measured arrival after the tree is built, as a scripted step, against
       the free registers of its floorplan region. Targets: within 0.10 ns at ss and ff, and at most 0.35 ns of
       derated offset after pessimism removal on paths between gated and free registers. Taps with region trees were
       tried four ways and dropped (run 014); the tree builder's tree below the held trunk kept every gated branch
       within 0.10 ns, and the derated offset target is missed (listed).
     - ``make r12-clock`` on the final layout (``scripts/clock_figures.tcl``), and the worst paths of run 016
   * - DR-17
     - medium
     - The clock pin faces the west pulse table, so a straight trunk hits the macro. Going round it adds about
       210 um north or south and 500 um along the table inside an ``in_`` corridor of about 180 um. Planned on met4,
       the trunk would also change layer at every met4 supply strap.
     - Horizontal trunk runs are on met3 and vertical ones on met4, and the trunk's nets are held to those layers. The
       floorplan script fixes the trunk's path through the south ``in_`` corridor with a ``clkbuf_16`` at each end of
       the corridor leg, and the detour is counted in the level and insertion budget. The port's leg from the pin
       runs partly on met3 down the die's edge (listed).
     - ``make r12-check-floorplan`` (``scripts/check_trunk.py``: buffers, rule, layers, corridor, macros) and the
       clock budget in the specification
   * - DR-18
     - medium
     - A second full-size flow in CI was estimated from other tools' run times at about 70 minutes, past the
       30-minute aim. The clean-checkout CI of release 1.1 took 16 minutes with release 1.0's full-size flow and the
       ECO, so the estimate does not hold here, but the added flow still needs room.
     - Release 1.2's flow runs beside release 1.0's in CI, each on seven threads, and the measured CI time goes into
       the release record. No check was dropped.
     - the clean-clone CI run of run 016
   * - R5-1
     - low
     - The specification, release notes and README say that release 1.1's insertion stays above a period at the slow
       corner, while 5.28 ns is 57% of the 9.30 ns period.
     - The wording gives the share of the period.
     - the specification's clock distribution section, the release notes, the README
   * - R5-2
     - medium
     - The ECO's router routed again 372 nets that the ECO did not touch, 22 clock and 11 capture bus nets among
       them, and the worst ``cap_out_data`` slack at ss fell from 0.562 to 0.207 ns. The ECO stage also did not stop
       on global-route overflow (8 to 9 gcell edges).
     - Release 1.1 stays as released, with both listed. The release notes and integration notes say what a later ECO
       must do: hold the wires of the nets that it does not touch, and stop on overflow that is not listed.
     - the release notes and integration notes, release 1.1 sections
   * - R5-3
     - medium
     - The clock structure of releases 1.0 and 1.1 is the tree builder's default under a slew aim, not designed from
       the data flow.
     - Release 1.2 plans the trunk from the floorplan and balances the gated branches by a scripted step; its record
       compares both trees by the same script.
     - runs 014 and 016
   * - DR-19
     - high
     - The bands between the macro rows and the die edge hold about 50 um of rows each, 1,610 to 1,710 um apart,
       while a 145 um lattice puts its rows 1,595 or 1,740 um apart, so at most one band gets groups and the port 0
       registers in the other lie 420 to 460 um from a group, across a macro. Without the channels a cell beside a
       delay line is about 210 um from any group, and only about 85 points fall on rows.
     - The groups follow the row areas found from the macros: a line along the middle of each band, groups down
       each channel (between macros and at the row ends), a column in each side gap and a lattice over the centre.
       Where an area's reach is shorter than the plan's 145 um, its groups stand closer. Lattice points on a side
       table move out past its nearest edge.
     - ``make r13-check-spares``: the distance from every placed logic cell to the nearest group against its
       area's reach (runs 017 and 019)
   * - DR-20
     - high
     - The plan locked only ``cfr``'s limits for release 1.3 and set its own power goal at release 1.2's figure plus
       the spares, with clock targets of release 1.2 plus the tree builder's spread, so a figure could pass above a
       bound that release 1.2 was held to.
     - ``cfr_r13.limits.toml`` holds ``cfr``'s limits and release 1.2's two goals, and the power miss is a listed
       row with its figure. Release 1.2's clock targets stay as the same numbers, and every clock tree pin is held to
       0.30 ns at ss. The specification gives the starting utilization with and without the spares.
     - the ``cfr_r13`` sign-off (goals), ``make r13-clock``, the floorplan check's utilization
   * - DR-21
     - medium
     - A fix 150 um from its spare at ss costs the spare's delay into about 22 fF and the driver's extra wire, about
       0.57 ns with the derate, so no path within 0.55 ns of the worst can be fixed in metal, the one-cycle
       allocation loops among them.
     - The specification gives a fix's delay against distance, from a test layout with the layout's own wire
       figures, and derives each area's reach from the 5th percentile of its cells' slack, leaving a fix at
       sign-off's setup limit. The allocation logic and the register file reach 224 to 266 um, past what the lattice
       leaves any cell; the generator sum logic reaches 71 um with ``nand2_2``, and groups with ``nand2_2`` and
       ``nor2_2`` stand beside it, placed on the logic's first placement; 47 of its 1,981 cells end beyond the
       reach (listed).
     - ``make r13-spare-reach`` and ``make r13-check-spares`` (runs 017 and 019)
   * - DR-22
     - low
     - The plan's fallback, naming spare cells as inserted where the equivalence checks cannot match them, cannot be
       written, since sign-off's inserted entries take only holds, ports, a stage and a reason.
     - Sign-off's ``equiv`` and ``rtl`` checks run on the first routed layout with spare cells before anything was
       built on it. Both passed, so no ``tool:`` row was needed.
     - run 017 (``--only equiv,rtl``), and the whole sign-off of run 019
   * - DR-23
     - low
     - The mix ties 30 pins low and one high on one ``conb_1``, above a fanout limit under 31. Spare cells are kept
       from repair, so nothing would split the net, and a ``conb_1`` that abuts some cells breaks npc.2, which
       fixed cells never get padding for.
     - Three ``conb_1`` a group with at most 11 loads each and a free site on either side, which the spare check
       holds on the final layout.
     - ``make r13-check-spares`` and sign-off's electrical and DRC checks of release 1.3 (run 019)
   * - R6-1
     - medium
     - Release 1.2 held clock tree pins only to the cells' 1.5 ns table limit, and its second trunk buffer saw
       0.666 ns at ss behind a 1.7 mm unrepeated leg.
     - Every clock tree pin is held to 0.30 ns at ss in the clock targets, and ``make signoff`` fails above it unless
       listed. The cause of run 014's deeper tree was found in the tree builder's own report (run 018); the trunk is
       repeated every 600 um and ends at its last repeater, which kept 12 levels in the trial (15 on the released
       layout, where the tree builder's depth moved with the placement). The trunk's pins meet 0.30 ns up to that
       repeater; the tree below it does not, after four fixes tried (listed with the best figure).
     - ``make r13-clock``, runs 018 and 019
   * - R6-2
     - low
     - Release 1.2's clock picture drew every clock wire alike.
     - The clock picture draws the trunk, the tree above the leaves, the gate branches, the leaf nets and ``reg_clk``
       in their own colours, with buffers and gates marked, for releases 1.2 and 1.3.
     - ``make r12-clock-picture`` and ``make r13-clock-picture`` (``doc/clock_r12.png``, ``doc/clock_r13.png``)
   * - DR-24
     - high
     - The plan routed every tapped net again and held via3, met4, via4 and met5. ``hold_data`` bits 8 and 9 are also
       the pulse tables' write data on met4, and the drop lines run 0.5 to 1.2 mm on met3 and met4, so routing them
       again whole would rewrite their met4 shapes and change the counters' paths.
     - A tapped net keeps its wires and only its branch is routed, to a stretch of the net's own met2 or met3 wire,
       and spliced in; a net that loses a load loses only that branch. Every other wire is held as special wiring in
       a scratch design while the router runs.
     - ``cfr_r14`` sign-off (frozen, with via3, met4, via4 and met5 held; nets rerouted at most 46),
       ``make r14-masks`` (runs 023 and 024)
   * - DR-25
     - high
     - The +0.30 ns goal binds the change, but release 1.3 placed its spares by the reach at sign-off's 0 ns limit
       (register file 224 um; 100 um at the goal), and two or three gates on a drop line can fall below the goal.
     - The exact gate list was timed first on release 1.3's routed layout and extracted wires, from the real taps to
       each flag (``make r14-study``). The flags in the register file keep +1.63 and +1.70 ns and every tapped path
       at least +0.53 ns, so the per-lane form was not needed. Three weak taps take their new loads through a spare
       buffer, which the first routed trial showed necessary.
     - run 021 (study), the ``cfr_r14`` sign-off's slack and goals (run 024)
   * - DR-26
     - medium
     - A flag ORed into ``read_data``'s data pin after the write's zeroing would return 0x100 on a write of 0x100 to
       ``STATUS`` while the flag is set.
     - The read terms join the same gate inputs as bits 6 and 7, before the terms that zero a write's or a refused
       access's read data; the bench checks that every write returns zero.
     - ``+test=pool,drop_status`` (writes while the flags are set), sign-off's ``equiv`` and ``rtl`` on ``read_data``
       (runs 022 and 024)
   * - DR-27
     - low
     - With scan enable tied low, the flags would take their data pin in shift, which depends on ``hold_data``
       shifting on ``reg_clk``: a crossing in shift that release 1.3 did not have.
     - Each flag's scan enable goes to ``scan_en`` and its scan input to its own Q, in metal, with no chain change.
     - ``cfr_r14`` sign-off (crossings in both modes), the scan shift simulation (run 024)
   * - R7-1
     - medium
     - Release 1.3's register skew is 0.776 ns against release 1.2's 0.306 ns, and its worst setup path carries
       -1.325 ns of clock skew.
     - Diagnosis only: the tree did not change between the tree stage and routing, and 14 tree nets in the channel
       between the south row's lane-0 pulse tables, which the capture bus and the tables' address pins share, extract
       at 1.14 times their estimate. The 1,586 registers below them took 0.443 ns from routing against 0.214 ns for
       the rest, and the ECO round's leaf split added the rest. The fix belongs to the next base-layer layout; release
       1.3's layout is not changed, and the metal-only change touches no clock wire.
     - ``make r13-skew-paths`` (run 020)
   * - R7-2
     - low
     - The specification of release 1.3 said a metal-only change is signed off against sign-off's own setup limit,
       but the locked +0.30 ns goal binds it.
     - The specification now gives the reach at the goal beside the reach at sign-off's limit (register file 100 um,
       allocation 133 um with ``nand2_1``), and release 1.4 is timed against the goal.
     - specification, Release 1.3 (Reach) and Release 1.4
   * - DR-28
     - high
     - The workload enables stage 2 only at edge 12,866 of its 15,000, so power averaged over the whole run lets a gate
       that stops a pulse-table port while its stage is disabled save 15.9 mW and pass the 300 mW goal with nothing
       saved in traffic.
     - Release 1.5's locked power goal and IR drop are taken from stage 2's enable to the end of the run. Release 1.4
       was split over both spans before the release 1.5 patch was written (340.1 mW in the window against 310.2 mW
       over the run), and each gate's figure is the window's.
     - run 025 (split), ``cfr_r15`` sign-off's power and IR over the window (runs 029 and 031); release 1.5 over
       the whole run takes 289.5 mW against 326.0 mW over the window (run 033), the gap that the finding foresaw
   * - DR-29
     - medium
     - With no clock cell in the south row's middle channel or the band under stage 2's lane-0 table, the registers
       along that table would hang on 450 to 930 um of leaf wire.
     - Only buffers above the leaf level are moved out, to the channel's mouth and the east channel; leaf buffers and
       the port gates stand at their loads. After the move three tree nets are driven from the channel (63 registers
       below them in the signed-off layout, against release 1.4's 14 nets and 1,586 registers), and routing and the
       ECO rounds add 0.038 ns to them against 0.048 ns to the rest.
     - run 027 (per-sink tables of each trial), run 031 (per-sink tables of the signed-off layout), sign-off's clock
       check (run 031)
   * - DR-30
     - medium
     - The generator sum register holds zero while no generator is busy only because it loads zero, so gated by the
       busy bits it would keep its last contribution and its power-up value, and no bench run would see it.
     - Each new gate's enable is proved on release 1.4's RTL from an unconstrained state: with it low, its group keeps
       its value, and a gated port is deselected and not written. The sum register's proof with the busy bits fails,
       with the widened enable it passes; no gate was added for it, since it loads in most of the window's cycles.
       Enable proofs on release 1.5's RTL and 44 mutants of the change, all caught, hold the enables to the plan.
     - ``make r15-gate-proofs``, ``make r15-enable-proofs``, ``make r15-mutants`` (run 026, in CI), the release 1.4
       bench on every netlist (runs 029 and 031)
   * - DR-31
     - medium
     - The clock targets conflict and had no order, and the offset target follows from an insertion that the plan
       lets miss.
     - The targets yield in the stated order. Skew and branches were judged first in each trial, tree slew next;
       the offset is reported beside 0.092 times the insertion reached and listed with it.
     - ``make r15-clock`` on the final layout, runs 027, 030 and 031
   * - DR-32
     - medium
     - At the +0.30 ns goal the generator sum logic has less slack than a ``nand2_2`` fix takes, so no spare group can
       be within reach of it.
     - The sum logic is named as an area with no reach at the goal; it keeps release 1.3's reach and its groups stand
       by the logic, and the specification says that a change there is timed first on the routed layout. The other
       areas' groups were placed again from the reach at the goal derived on release 1.5's first routed layout.
     - ``make r15-spare-reach`` and the second spare pass (run 030), the spare check on the signed-off layout (run
       031, three misses listed)
   * - R8-1
     - low
     - The README, release notes and specification gave releases 1.2 to 1.4's power as a whole-run figure without
       saying that both stages run only in the last 2,134 of the workload's 15,000 cycles.
     - Each of those figures now says it is taken over the whole run, and release 1.4's figure over the stretch in
       which both stages run (340.1 mW) stands beside it. Release 1.5 is given over both spans (326.0 mW over the
       window, 289.5 mW over the whole run, run 033).
     - README, release notes, specification (Release 1.2, 1.3, 1.4 and 1.5)

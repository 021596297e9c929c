009: closure of the review findings
===================================

A review of the signed-off block (runs 007 and 008) raised five findings: the clock tree's depth and skew, the cells
added after synthesis, the SRAM input slew and the pulse-table address drivers, global-routing overflow, and the
missing region budget table. Each was taken to its cause in trial runs of the whole flow on the working tree, judged
at placement, clock tree and global route, and the settings that the next release run builds were chosen from them.
The trials are named 009a to 009j below; 009i has the settings that the release run builds. Trials of the clock tree alone started from the placement of run 008. The
flow logs now give the cells that each repair step adds, the clock tree's levels and buffers, the gcell edges over
capacity before detailed routing and the worst SRAM input slew at each corner.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed against the one before
   * - 009a
     - all first fixes: gate copies, slew aim 0.20 ns, hold margins 0.08 and 0.135 ns, port 0 address and enables
       held by the pins
   * - 009b
     - no gate copies
   * - 009c
     - slew aim back at 0.135 ns, to compare trees on the new placement
   * - 009d
     - slew aim 0.17 ns, only the address held by the pins, layer adjustments 0.15, 0.05, 0, 0
   * - 009e
     - as 009d with the enables held by the pins again
   * - 009f
     - as 009d with hold margins 0.150 and 0.050 ns and met2 at 0
   * - 009g
     - as 009f with hold margins 0.120 and 0.135 ns
   * - 009h
     - as 009f with 40 um channel mouth blockages; stopped at global routing, where the router wrote no congestion
       report for zero overflow and the stage could not read one (a missing report now counts none)
   * - 009i
     - as 009f with 100 rounds of overflow removal
   * - 009j
     - as 009i with 40 um channel mouth blockages

Two inputs changed for every trial. The run-time copy of the SRAM views now holds their address, mask, data and
enable pins to 0.20 ns (see below), which also reran synthesis; the netlist came out byte for byte the same. The
layout's global placement now holds each pulse table's port 0 address drivers beside the pins.

Clock tree
----------

Run 008's tree was built from the west-edge pin with a slew aim of 0.135 ns at the slow corner on every register
pin. The tree builder met that aim with leaf buffers of eight to ten registers, and above them a binary tree of
about ten levels up to 247 leaf drivers: 3,698 buffers and sinks 19 levels below the port. Sign-off's limit of
150 ps applies at the typical corner, where that tree gave 84 ps.

.. code-block:: text

   run 008  cts: core_clk at the slow corner, register clock latency 5.207 to 5.364 ns
   run 008  final: core_clk at the typical corner, register clock latency 2.902 to 3.132 ns

We first built the distribution by hand on run 008's placement: a buffered trunk from the pin to the middle of the
sinks, a root there driving six group buffers (four quarters of the centre, the south and north parts), 21 to 28
taps of about 1,000 sinks (450 in the bands), each clock gate copied for every tap that serves its registers, and
the tree builder below the taps. The tree builder then balances each tap's tree on its own, and a gate's output net
only if it is handed over as a tree of its own, which it then does not balance against the rest. The top level
was also slow: a clkbuf_16 driving the wires to six group buffers 700 um apart took 1.0 ns at the slow corner on
estimated wires, and a group buffer driving its taps 0.9 ns.

.. list-table::
   :header-rows: 1

   * - trial (placement of run 008)
     - core_clk latency at the slow corner, estimated wires (ns)
     - clock buffers
   * - tree builder from the pin, as run 008
     - 5.21 to 5.36
     - 3,698
   * - same, gate copies allowed
     - 6.24 to 6.35
     - 3,470
   * - hand-built trunk, root, groups and 21 taps, gates copied per tap
     - 4.26 to 6.36
     - about 2,000
   * - same with 28 taps and delay buffers ahead of early tap trees, eight rounds
     - 6.46 to 6.94
     - about 2,700
   * - hand-built trunk, root and three levels of four branches to 65 taps of 285 to 350 sinks, 97 gate copies
       (placement of 009f)
     - 4.21 to 5.68
     - 3,286
   * - same, then six rounds of delay buffers behind the early leaf nets
     - 5.45 to 6.18
     - 4,327
   * - hand-built trunk to the root only, tree builder below it
     - 8.92 to 11.62 (gates left unbuilt)
     -
   * - tree builder from the pin, slew aim 0.22 ns
     - 4.71 to 4.93
     - 2,323

The hand-built top was therefore dropped. What bounds the tree is its stage delay: a clkbuf_16 stage costs 0.25 to
0.35 ns at the slow corner, the sinks lie up to 2.6 mm plus the band height from the pin, and the tree builder's own
balanced binary top reached every sink in fewer levels than our grouped top once its gates and bands were balanced.
Gate copies (the tree builder's own option) made the tree longer in every trial (7.09 to 7.27 ns in 009a), so the
gates stay where placement puts them, and the report counts a gate that is reached 2.0 ns before its last register
as skew.

The tree now aims at 0.17 ns at the slow corner, derived from sign-off's 150 ps at the typical corner (see the
specification's clocking section). 009b aimed at 0.20 ns and reached 0.154 ns at the typical corner after routing,
over the limit.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - run 008
     - 009f
   * - slew aim at the slow corner
     - 0.135 ns
     - 0.170 ns
   * - core_clk buffers and gates
     - 3,698 and 31
     - 1,559 and 31
   * - levels from the port to the deepest sink
     - 19
     - 17
   * - register clock latency, slow corner, routed
     - 5.280 to 5.677 ns
     - 5.183 to 5.619 ns
   * - same, typical corner
     - 2.902 to 3.132 ns
     - 2.846 to 3.112 ns
   * - same, fast corner
     - 1.918 to 2.072 ns
     - 1.885 to 2.046 ns
   * - register clock pin slew, typical corner
     - 0.086 ns
     - 0.114 ns
   * - reg_clk latency, slow corner
     - 2.107 to 2.202 ns
     - 1.749 to 1.842 ns

The buffer count falls by 58% and insertion by about 0.1 ns. Skew at the registers stays about 0.27 ns at the typical
corner, so the insertion and skew that the review asked for are not reached with this tree builder.

Cells added after synthesis
---------------------------

Synthesis gives 89,081 cells. The flow now logs each step's additions; in 009f (logic cells, taps and fill left out):

.. code-block:: text

   place: port buffers, tie cells, slew, load and fanout repair (scan_en tree included), setup repair
   cts: the clock trees added 1580 cells (34393 um2)
   cts: hold repair added 1054 cells (6127 um2)
   route: slew and load repair added 63 cells (432 um2)
   route: hold repair added 643 cells (3623 um2)
   route: antenna repair added 220 cells (1852 um2)
   eco: hold repair added 286 cells (1152 um2)

Hold was repaired with 0.150 ns of margin on estimated wires in the clock tree and routing stages and 0.050 ns on
extracted wires in the ECO stage. We tried to move the work to the extracted wires, where the fast corner is read
with its own RC, keeping the flow's final hold at the fast corner at or above the 0.133 ns that gave sign-off's
+0.084 ns in run 007:

.. list-table::
   :header-rows: 1

   * - trial
     - hold margin, estimates / ECO (ns)
     - hold cells (clock tree + route + ECO)
     - final hold, fast corner, flow (ns)
   * - 009d
     - 0.080 / 0.135
     - 369 + 1,407 + 2,453 = 4,229
     - 0.165
   * - 009g
     - 0.120 / 0.135
     - 648 + 1,031 + 2,226 = 3,905
     - 0.166
   * - 009f
     - 0.150 / 0.050
     - 1,054 + 643 + 286 = 1,983
     - 0.133

Hold repair on the routed layout pads each end with more, smaller cells, so the margin on estimates stays. With the
shorter tree the layout holds 1,983 hold cells against 2,066 in run 008. The place stage's growth is split by step
from the next run on.

SRAM input slew and the pulse-table address drivers
---------------------------------------------------

No SDC set a limit on the SRAM inputs: the run-time views had dropped the 0.04 ns limit and the pins fell back to
the views' 0.5 ns default. OpenSTA refuses ``set_max_transition`` on a cell's pins (only ports, clocks and the
design), so the run-time copy of the views now carries the limit on the address, mask, data and enable inputs. The
specification derives 0.20 ns from a driver beside the pins. Repair then meets it:

.. code-block:: text

   009f  final: slow corner, SRAM input slew at most 0.172 ns (u_stage1.gen_table[0].u_table.u_macro/din0[12])
   009f  final: typical corner, SRAM input slew at most 0.106 ns
   009f  final: fast corner, SRAM input slew at most 0.075 ns

The pulse tables' port 0 address multiplexer and the address registers behind it are now held in a region of rows
beside the port 0 address pins, found by tracing back two logic levels from the pins (22 to 24 cells a table,
region beside the band for the row tables and beside the core edge for the side tables). With the enables (csb0,
web0, wmask0) held there too (009b, 009e) the table-access select, which comes from the register file and reaches
all six tables, set the worst path at 0.071 ns after routing. With the address alone (009d, 009f) setup closes at
+0.300 ns in the flow.

Global routing overflow
-----------------------

Run 005 recorded 58 edges short of tracks during global routing; the flow reported no overflow figure after that.
Runs 007 and 008 left 46 gcell edges over capacity before detailed routing, the first trial 141 and 009b 216. The
congestion reports put them in the north band: horizontal edges at x 300 to 1,000 um, where met1 and met3 carry the
band's own wires and the register port's, and vertical edges in the channel between the stage 1 delay line and
table of the north row.

.. list-table::
   :header-rows: 1

   * - layer adjustments (met1 to met4), 009b's placement
     - gcell edges over capacity, first global route
   * - 0.30, 0.10, 0.05, 0.0
     - 171
   * - 0.20, 0.10, 0.0, 0.0
     - 27
   * - 0.15, 0.05, 0.0, 0.0
     - 10

In the whole flow, 0.15, 0.05, 0 and 0 left 2 edges after global routing and 4 before detailed routing (009d), and
met2 at 0 gave the same (009f). Three of the four were vertical edges in the north-west channel, one track over
each, and one at the capture channel's south mouth. The router had stopped its rounds of overflow removal early,
once two rounds gained next to nothing. With 100 rounds asked for, 009i (the settings of 009f) reached 0 edges after
global routing and 0 before detailed routing, with the same timing as 009f. Deeper soft blockages at the channel
mouths (40 um, 009j) also reached 0 but left 0.109 ns of hold at the fast corner, under the 0.133 ns that sign-off's
+0.084 ns needs, and were not taken. The detailed router closes with no violation in every trial. The flow now stops
before detailed routing on any edge over capacity unless ``signoff/pending`` lists the overflow.

Region budget
-------------

The specification now has the region budget table, generated from the first placement's report by
``scripts/region_table.py``. On run 008's placement two regions started above 60%: the east side (60.5%) and the
south row's west end (60.9%).

What was not run
----------------

The trials were judged by the flow's own reports only. Sign-off ran on the build of 009i's settings (run 010) and
on the release build (run 011).

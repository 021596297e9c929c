035: release 1.5's two clock trials again, with the per-sink tables
===================================================================

Run 030 dropped two clock trials on release 1.5's second spare pass, judged only on their final layouts, without
run 020's per-sink tables. Both were written again as stage scripts of their own and judged at the clock tree stage
and once routed with those tables (``make r15-trial-spare_leaves``, ``make r15-trial-split_slow``): each copies
release 1.5's placed database (run 032's build, whose final DEF is the release's, 993e3ff0), runs its own clock tree
stage on 8 threads, release 1.5's route stage, and ``scripts/skew_paths.tcl`` with ``scripts/skew_table.py`` on both
databases. The release's own tables were written again on the same build (``make r15-skew-paths``). The release
folder is only read; the trials' databases stay in ``build/cfr_r15/trials/``.

- ``spare_leaves`` (``flow/cfr_r15/trial_spare_leaves.tcl``): the 320 spare flops leave the clock before the tree
  builder runs and join, after the long-net and keep-out steps, the nearest leaf buffer of the ungated ``core_clk``
  tree, where a leaf drives only registers or SRAM clock pins. Run 030's search had taken upper buffers too.
- ``split_slow`` (``flow/cfr_r15/trial_split_slow.tcl``): every upper tree net whose loads see more than 0.25 ns of
  slew on the placement estimate is split in two, the far half of its loads on a copy of the driver at their centre
  (51 nets, as in run 030).

.. list-table:: Registers of ``core_clk`` at the slow corner without derates (22,193 sinks; levels from the tables)
   :header-rows: 1

   * - figure
     - release 1.5
     - spare_leaves
     - split_slow
   * - skew, tree stage / routed (ns)
     - 0.381 / 0.508
     - 0.585 / 0.649
     - 1.108 / 1.162
   * - earliest to latest, routed (ns)
     - 4.753 to 5.261
     - 4.946 to 5.595
     - 4.720 to 5.882
   * - deepest register, levels below the port
     - 17
     - 15
     - 17
   * - tree buffers and gates at the tree stage
     - 1,387 and 43
     - 1,320 and 43
     - 1,450 and 43
   * - slowest register clock pin, tree stage / routed (ns)
     - 0.201 / 0.200
     - 0.316 / 0.320
     - 0.201 / 0.195
   * - slew, load violations after the tree stage
     - 0, 0
     - 27, 0
     - 9, 1
   * - hold buffers, tree stage / route stage
     - 947 / 335
     - 1,134 / 614
     - 1,320 / 523
   * - setup slack at the route stage's end, ss
     - +0.355 ns
     - +0.327 ns
     - +0.063 ns
   * - hold slack at the route stage's end, ff
     - +0.120 ns
     - +0.098 ns
     - +0.101 ns

What moved (per-sink tables):

- ``spare_leaves``: the tree builder, without the spare flops, built 67 fewer buffers and reached the registers two
  levels higher, as run 030 saw. But only 567 leaves of the ungated tree were left to take the flops, since the
  generators' registers sit behind their clock gates, and the farthest flop hung 283.6 um from its leaf. The leaves
  that took them became the latest sinks of the block, together with the registers that they already drove (in the
  south half of the centre a leaf with two spare flops drives the five latest registers, 5.546 to 5.548 ns routed),
  and the spare flops' own arrivals spread over 0.569 ns once routed. The extra wire carried 27 slew violations into
  the repair; the registers arrived 0.19 (earliest) to 0.33 ns (latest) later than the release's once routed.
- ``split_slow``: the copies hang on the parent nets, which then carry twice the loads; the earliest registers moved
  0.14 ns earlier and the latest 0.59 ns later at the tree stage, and the balancing took 66 cells against the
  release's 3. Routing added 0.05 ns to the spread. Setup lost 0.29 ns.

Both stay dropped: each is worse than the release at the tree stage already, so detailed routing of the final stage
was not needed to judge them. The tables point to what a future tree would need for the spare flops: leaf buffers
of their own, or a limit on the distance to a leaf, in the areas where the gated generators leave no ungated leaf.

The release's own tables on run 032's build give 0.381 / 0.508 / 0.475 ns at the tree stage, routed and final; run
031 reported 0.380 ns at the tree stage on its record build. Not checked: the trials' clock power and gated
branches, and their final stages.

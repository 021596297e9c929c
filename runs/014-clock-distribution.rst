014: clock distribution trials for release 1.2
==============================================

Release 1.2 lays release 1.1's netlist out again with a clock distribution planned from the floorplan (the
specification's Release 1.2 section). We tried the planned structure in four forms and one fallback, each from the
same placement, on the working tree after commit 7a0014b. The figures below are the clock tree stage's own, at the
slow corner with placement parasitics and the 5% derates (``cts.log``), unless a column says otherwise. Levels count
the nets from the ``core_clk`` port to the deepest sink, as the stage's report does.

Before any change
-----------------

Release 1.1's tree, read by ``scripts/clock_figures.tcl`` on its final layout without derates (``make eco1-clock``):
16 cells from the port to the deepest sink, 1,559 buffers and 31 gates, 5.354 ns insertion and 0.416 ns of skew at
the registers at ss (2.966 and 0.252 ns at tt, 1.950 and 0.153 ns at ff). Buffers by level, from the port: 1, 1, 2,
3, 4, 7, 12, 18, 24, 30, 48, 110, 416, 467, 346 and 70. The gates sit at levels 8 to 14, and their branches lie
-0.094 to +0.195 ns from the free registers of their floorplan region at ss. The worst derated offset between a
gated and a free register after pessimism removal is 0.724 ns at ss on setup (scan data paths of stage 2, lane 1,
generator 2), and 0.642 ns on the busy-mask path of stage 1, lane 1, generator 1 whose setup slack is +0.321 ns.
By the floorplan regions of release 1.2 (the specification's Clock distribution of release 1.2), at ss:

.. code-block:: text

   region        registers    min    max   mean   skew  ungated  ungated mean
   west_south         1920  5.008  5.219  5.092  0.211     1858         5.090
   west_north         2109  4.989  5.118  5.035  0.129     2055         5.036
   stage1_south       2796  4.961  5.218  5.080  0.258     1592         5.071
   stage1_north       2326  4.989  5.190  5.070  0.201     1056         5.053
   centre_south       2170  5.004  5.244  5.091  0.240     1567         5.093
   centre_north       2167  4.995  5.237  5.129  0.242     1620         5.129
   stage2_south       2566  4.987  5.301  5.105  0.315     1478         5.116
   stage2_north       2665  4.983  5.354  5.074  0.372     1842         5.095
   east_south         1745  5.042  5.191  5.100  0.150     1200         5.106
   east_north         1407  4.939  5.353  5.111  0.414      624         5.053

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - levels
     - clock buffers
     - register latency at ss (ns)
     - result
   * - A1
     - trunk of three clkbuf_16 through the south ``in_`` corridor; eight taps at the centres of regions sorted by
       instance name (clip, four stage lanes, register file, capture, output); region trees by the tree builder on
       the tap nets and on each gate's net
     - 8 to 13 below the taps
     - 2,163 to 2,425
     - 3.2 to 4.3 from the root in the region trees alone
     - The stage lanes' registers spread over 2 mm of the core, so each region tree spans the die: 8 to 10 levels.
   * - A2
     - two-buffer trunk; ten floorplan regions (west side, stage 1, centre column, stage 2 and east side, each
       split at the middle into south and north) with a tap at the centre of each region's registers, three branch
       buffers; a region's gates on a tap of their own; a scripted step that balances regions and gated branches with
       delay buffers
     - 20
     - 2,380
     - 5.42 to 6.21
     - Before balancing the regions' means spread over 0.9 ns and the gated branches came 0.1 to 2.5 ns late; the
       delay buffers that balanced them took insertion past release 1.1's. Global routing left 48 edges over capacity.
   * - A3
     - as A2 with eight regions (no centre column) and two branch buffers at equal distance from the middle
     - 18
     - 2,496
     - 5.72 to 6.82
     - Gated branches stayed up to 0.96 ns late, since a gate on its region's gate tap cannot take its clock from
       higher up without a long wire from a branch buffer.
   * - D
     - A3's trunk, branches and taps held, and the tree builder run once over the whole clock through them
     - 21
     - 2,443
     - 6.28 to 6.55
     - Regions within 0.03 ns and gated branches within 0.03 ns, but the builder balanced everything to the latest
       branch.
   * - Z
     - the planned trunk (two clkbuf_16 through the corridor, double width and spacing on met3 and met4), held with
       its nets; the tree builder run once below it through the gates; each gate at the centre of its registers; the
       scripted gated-branch balancing
     - 13
     - 1,555
     - 5.15 to 5.29
     - Gated branches within 0.07 ns of their region at ss before balancing; chosen.

Cause
-----

A planned stage costs more here than the plan's 0.31 ns. On the routed trunk of trial Z at the slow corner, the first
``clkbuf_16`` takes 0.44 ns to drive 0.32 pF and the second 0.79 ns behind a 0.3 ns input slew, so the trunk and
the port's driver take 1.3 ns before the first branch (sign-off's path report of the worst setup path). Below that,
the tree builder's stages took 0.33 to 0.58 ns each. The region trees of A1 to A3 were deep because the placement
spreads each unit's registers over much of the core: a stage lane's registers span 2 mm, and even the floorplan
regions of A2 hold 1,000 to 2,700 registers over 500 to 900 um. A gate cannot take its clock from above its tap
without a long wire from a branch buffer, which slowed every tap of its branch in A2's first balancing round by up
to 1.2 ns.

Trunk legs
----------

With Z kept, the trunk's second leg (1.7 mm from the corridor to the middle) gives 0.66 ns of slew at the second
buffer at the slow corner. Buffers every 600 um of trunk (four in all) brought that under 0.2 ns, but the tree
builder then built five levels more below the trunk (18 against 13) and the latest register latency grew from 6.07
to 6.64 ns with derates, so the trunk keeps one buffer at each end of the corridor leg. Holding the trunk's nets to
met3 and met4 put the corridor leg on them, with 1,296 um on met3 and 420 um on met4. The port's leg still runs
98 um down the die's west edge on met3 and the rest on met4 (listed in ``signoff/own_pending``). An obstruction on
met3 over that edge moved it to met2 instead and was dropped.

What failed or went unchecked
-----------------------------

- Taps with region trees, the plan's structure, were not kept: levels, insertion and balance were all worse than
  the tree builder's own tree below the held trunk.
- The trials' figures are the clock tree stage's, on placement parasitics. Only Z was routed and extracted.
- Each trial is one draw of the tree builder, whose result moved by up to 600 buffers between runs that differed
  only in the slew aim or a held net.

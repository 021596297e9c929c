017: spare cells for release 1.3
================================

Release 1.3 is release 1.2's layout made again with spare cells (the specification's Release 1.3 section). We
derived the reach of a metal fix from release 1.2's routed layout, then built the spare plan in five forms, each to
the final layout of ``build/cfr_r13`` on the working tree after commits 2870015 to 7c87000, and judged each with the spare
check (``scripts/check_spares.py``). The clock trials of the same release are in :doc:`018-clock-trunk`.

Reach
-----

``make r13-spare-reach`` times release 1.2's final layout at the slow corner with its SPEF and sign-off's 5% late
derates (worst setup slack +0.552 ns, the final stage's own figure), and a small test layout of a fix: the
commonest driver of the netlist (``fa_1``, 20,984 nets) with its typical net, a spare ``nand2`` d um away on it, and
22 fF at the spare's output. The wire takes 0.207 fF a micron, the median of the layout's own extraction on the
1,797 two-pin nets over 100 um, and 0.525 ohm a micron.

.. code-block:: text

   d (um)          0      40     100     150     200     400
   nand2_1 (ns)  0.411   0.532   0.703   0.835   0.948   1.385
   nand2_2 (ns)  0.344   0.452   0.623   0.748   0.861   1.281

An area's reach is the largest d whose fix fits in the 5th percentile of its cells' worst setup slack, less a
margin. Sign-off reads up to 0.028 ns less slack than the flow (95th percentile over the 21,951 register data
pins), so the margin is 0.028 ns over the slack that a fix must leave.

.. code-block:: text

   area           cells   timed   worst      p5  median    reach (sign-off's limit)   reach (+0.30 ns goal)
   south_band      4450    4274   0.576   0.962   3.775    194                         76
   north_band      5468    5302   0.552   0.996   3.578    209                         88
   channel         3071    2970   0.552   0.994   2.687    208                         87
   side_gap         757     721   0.599   0.990   5.245    206                         86
   centre         83011   81811   0.552   0.915   2.265    173                         60
   allocation       531     531   0.742   1.126   2.982    266 (nand2_1)               133 (nand2_1)
   sum             1878    1878   0.552   0.569   1.137     71 (nand2_2)                 0
   register_file   2602    2602   0.742   1.031   2.417    224 (nand2_1)               100 (nand2_1)

We first held a fix to release 1.3's setup goal of +0.30 ns (the last column). The generator sum logic then has no
reach at all, and the centre needs a lattice of 60 um, about four times the plan's groups. A metal-only change is
signed off against sign-off's own setup limit, so the table that the flow reads (``flow/cfr_r13/spare_reach.tcl``)
leaves a fix at that limit. The goal's table is written beside it (``build/cfr_r13/reach/report_goal.txt``).

With that, the allocation logic and the register file reach further with ``nand2_1`` than the lattice leaves any
cell from a group (155 um with the group's own spread), and only the generator sum logic needs groups of its own,
with ``nand2_2``, within 71 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - plan
     - groups
     - result
   * - S1
     - the plan's lattice: bands at 145 um, one group a channel, the centre and side gaps at 145 um, no groups of
       their own for the critical logic
     - 118 (2,124 cells, 14,321 um2, 56.07% to 56.75%)
     - stopped at the overflow gate: global routing left 2 gcell edges over capacity at the north end of the
       strip beside the south-east delay line (2,580 to 2,594, 469 to 476 um). The first placement had pushed
       generator 2 of stage 2, lane 0 east into that strip (its cells' centre moved from 2,347 to 2,501 um), and
       timing before the tree read -0.884 ns there, against -0.043 ns for release 1.2.
   * - S2
     - spacing by reach: bands and the centre at 145 um, two groups a channel; groups for the sum logic at points
       chosen on release 1.2's placement, placed before global placement
     - 164
     - no overflow. 59 centre cells beyond 173 um (at most 192 um), all along the side tables' edges, where the
       lattice points inside the tables had been dropped. 654 of 2,007 sum cells beyond 71 um (at most 646 um):
       the sum logic does not come back to where release 1.2 placed it.
   * - S3
     - lattice points inside a side table moved out past its nearest edge; sum groups chosen on the first
       placement and placed before timing-driven placement
     - 142 + 45
     - centre, bands, channels and side gaps within reach. 22 of 1,923 sum cells beyond 71 um (at most 892 um):
       from the first placement to the final layout the sum cells moved 27 um at the median and 112 um at the 95th
       percentile, and the far ones are inverters and repair buffers on long nets into the sum logic. Timing
       before the tree read -1.459 ns.
   * - S4
     - sum groups placed after placement and repair, in free sites beside the logic
     - 142 + 48 to 56
     - the sum cells came within 71 um of the groups' points, but the spare picture showed the groups spread: in
       free sites a group's cells reached up to 744 um from its point (two of its rows 600 um apart), so the check
       had measured to points where no group stood. The check now holds every spare cell within 24 um of its
       group's point.
   * - S5
     - sum groups placed over the placed logic after placement, which the legalizer moved aside
     - 142 + 53
     - groups together, but the final setup slack fell to +0.154 ns in the flow and the ECO rounds changed 5,961
       cells in their first round.
   * - S6
     - as S5 without moving the logic: groups in free sites only, a row or some sites further where needed
     - 142
     - stopped: no room for the first group within four rows and 80 um of its point.
   * - S7
     - as S3, each group covering the cells within reach of where it lands, its point at its cells' centre, a
       row or some sites further where its rows are taken
     - 142 + 53
     - kept. Every area but the sum logic within reach; 47 of 1,981 sum cells beyond 71 um (at most 887 um),
       listed. Sign-off's setup slack +0.427 ns.

The trials from S4 on ran with the clock of run 018.

The spare check
---------------

The check was seen to fail on edited inputs: a spare ``nand2_1`` given ``nand2_2`` and moved one site (resized, off
its site, not fixed), a tie net that a spare output also drives with one spare input taken off it (11 inputs not
on a tie cell of their group, one output driving a net), and a plan line naming an unknown group (input error). The
floorplan check takes the plan too, and counts the spare flops apart from the chains: without it, it failed on 198
flops in no chain and 198 scan enables off ``scan_en``.

Equivalence with spare cells
----------------------------

The design review's DR-22 asked for sign-off's equivalence checks on the first routed layout with spare cells,
before anything was built on it. We ran ``signoff run signoff/cfr_r13.toml --only equiv,rtl`` on S1's final
layout (2,124 spare cells, DEF md5 aae0b399):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 29 s
   PASS  rtl          6 of 6 items passed, 152 s
   SIGNOFF PARTIAL cfr_r13 (not signed off): 2 passed; not run: lock, design, bench, ...

Both checks pass with the spare cells in the netlist, so no ``tool:`` row was needed.

Not checked
-----------

- No metal fix was routed and extracted; the fix delays come from the test layout.
- The spare drives a fixed 22 fF. A fix whose spare output runs back to the original sinks adds that wire too.
- Only ``nand2`` spares were timed, not ``nor2``.

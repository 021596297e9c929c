018: repeated clock trunk for release 1.3
=========================================

Release 1.2's second trunk buffer saw 0.666 ns of slew at the slow corner behind an unrepeated 1.7 mm leg, and its
clock targets held the other tree pins only to the cells' 1.5 ns. Release 1.3 holds every clock tree pin, trunk and
gates included, to 0.30 ns at ss. Run 014 had found that legs of 600 um brought the trunk under 0.2 ns but made the
tree five levels deeper. We looked for the cause on release 1.2's netlist without spare cells, then tried the fixes
on release 1.3's layout with its spare cells. Figures of the first part are the clock tree stage's own (slow corner,
placement parasitics, no derates); those of the second are ``scripts/clock_figures.tcl`` on the routed layouts.

Cause
-----

On release 1.2's own placement, rebuilding only the trunk with 600 um legs (four ``clkbuf_16``) took the tree from
13 to 18 levels; run 014's placement with a two-buffer trunk gave 13. The trunk is the cause, not the placement.
The tree builder's report and the tree's cell names give the five levels:

- two are the repeaters, which the builder sees as a held trunk above its root;
- one is a root buffer of the builder's own: behind release 1.2's slow trunk end (0.465 ns) it hung its second
  level straight on ``clk_trunk_2``, and behind a sharp one (0.19 ns) it added ``clkbuf_0`` there, with one load;
- two are spent on balance: the builder keeps back 485 to 523 ps for what cells, legalization and routing may add,
  which uses up the 150 ps skew bound, so it balances as closely as it can. Behind the sharp root it did so with
  short stages (buffers with one load within 30 um of their driver went from 35 to 85) and its own skew estimate
  fell from 572 to 189 ps.

The builder's options did not take the depth back: no timing, a skew bound of 0.35 or 0.6 ns, 400 um between
buffers, clusters of 40 sinks and 120 um, no insertion delay, cloned gates and its own characterization limit gave
17 to 20 levels. Over 13 variants of the root its own depth below the trunk ranged from 11 to 15.

Attempts
--------

.. list-table:: On release 1.2's netlist and placement, at the clock tree stage
   :header-rows: 1

   * - trunk
     - levels
     - clock buffers
     - insertion (ns)
     - register skew (ns)
     - worst trunk pin (ns)
   * - release 1.2: two buffers, at the corridor's west end and the middle
     - 13
     - 1,628
     - 5.376
     - 0.145
     - 0.465
   * - run 014's form: four buffers 600 um apart, to the middle
     - 18
     - 1,802
     - 5.304
     - 0.128
     - 0.214
   * - A1: release 1.2's trunk, repeaters added once the tree is built
     - 15
     - 1,633
     - 5.790
     - 0.177
     - 0.302
   * - A2: repeaters every 600 um, the trunk ends at the last one in the corridor and the builder's own root takes
       the rise to the middle; gates with slow output edges take ``sdlclkp_4``
     - 13
     - 1,325
     - 5.081
     - 0.200
     - 0.393 (the builder's first net)
   * - A3: A2 with every clock pin limited to 0.28 ns while the tree is built
     - 18
     - 1,477
     - 6.026
     - 0.228
     - 0.218

A2 keeps release 1.2's depth. The trunk's own pins are at 0.22 ns or less up to the last repeater's input; the
slowest pins are the builder's first net and its upper levels. Only A3 brought every pin under 0.30 ns at this stage.

On release 1.3's layout
-----------------------

Each trial below ran from the same placement (run 017's S4) through routing to the final layout. In every one the
scripted balancing of gated branches left clock cells that drove nothing: it had given a gate a delay buffer in one
round and taken its clock one level up in a later one, which leaves the delay buffer, and at times the buffer above
it, without loads (the clock figures stopped on ``clk_delay_1/X`` without parasitics). Release 1.3 removes such
cells after balancing, 6 in the kept trial and 30 with the clock-pin limit.

.. list-table:: Release 1.3, final layouts, slow corner, by ``scripts/clock_figures.tcl``
   :header-rows: 1

   * - trial
     - levels
     - insertion (ns)
     - register skew (ns)
     - derated offset (ns)
     - worst tree pin (ns)
   * - release 1.2's trunk (two buffers)
     - 14 to 18 cells to the sinks (the stage's count: 18)
     -
     -
     -
     -
   * - A2
     - 12
     - 5.277
     - 0.331
     - 0.545
     - 0.470, ``clkbuf_6_46_0`` input
   * - A3 (0.28 ns limit on every clock pin while building)
     - 19
     - 5.677
     - 0.496
     - 0.639
     - 0.301
   * - A2, tree buffers with a load slower than 0.25 ns taken to ``clkbuf_16`` (16 buffers)
     - 12
     - 5.241
     - 0.660
     - 0.692
     - 0.444
   * - A2, the 213 nets above the leaves that span over 150 um given double width and spacing
     - 12
     - 5.481
     - 0.441
     - 0.542
     - 0.520

The slow pins sit at the ends of the builder's upper-level wires, up to 850 um from a ``clkbuf_8`` to three
``clkbuf_16`` inputs. A stronger driver changed the arrival of its branch and doubled the skew, and wider wires
added more capacitance than they took resistance. Release 1.3 keeps A2. Its every-pin slew of 0.470 ns is a listed
miss (``signoff/own_pending``, ``r13-clock:tree_slew``): the limit that met 0.30 ns took the tree from 12 to 19 levels,
and the skew past its target.

Slow leaves
-----------

The first whole sign-off of release 1.3 (run 019) failed its clock check at the typical corner: 153.6 ps against
150 ps at two registers of one leaf net, a ``clkbuf_16`` in the north channel driving two registers 577 um apart.
The flow read 0.165 ns at the slow corner there when the tree was built and 0.202 ns once routed, 23% more, and
its own typical figure (0.129 ns at most) stayed under sign-off's. Two fixes at the clock tree stage did not help:
moving every load more than 200 um from its buffer to a copy (20 nets) left that net alone, since both of its loads
were far, and took sign-off's setup slack from +0.575 to +0.425 ns; splitting every leaf net slower than 0.19 ns
there missed it, since the estimate read 0.165 ns. Release 1.3 splits in the first ECO round, on the routed layout:
each leaf net with a register slower than 0.19 ns at the slow corner splits along its longer side, and the far half
goes to a copy of the buffer fed from the same net (21 nets), whose wires are routed again. Sign-off's clock check
then passed, with setup at +0.436 ns and hold at +0.111 ns (``--only clocks,slack``).

Not checked
-----------

- A1 and A3 on release 1.2's netlist were not routed.
- Each figure is one run of the tree builder; run 014 and the 13 root variants show how much a small change at the
  root moves it.
- Splitting the load of the last trunk buffer was not tried.

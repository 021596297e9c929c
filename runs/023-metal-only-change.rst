023: wiring the metal-only change of release 1.4
=================================================

``make r14-final`` connects the spares of the gate list in release 1.3's final database (``flow/cfr_r14/eco.tcl``),
writes a scratch DEF in which every other net's wiring is held as special wiring (``scripts/eco_def.py scratch``),
wires the new nets and branches on met1 to met3 (``flow/cfr_r14/route.tcl``), splices the new wiring into the edited
DEF (``eco_def.py splice``) and runs release 1.3's final stage on the result. Each stage takes seconds to a minute;
the whole chain runs in about a minute on eight threads.

Trials
------

Each row is one run of the chain; the fix went into the next.

.. list-table::
   :header-rows: 1

   * - what stopped the run
     - cause
     - fix
   * - scratch: a tie net's wiring and pins in two parts before pruning
     - the spare flop's ``RESET_B`` is reached on a met1 strap, and the plan gave each pin's bounding box on li1
     - the plan gives every pin's shapes with their layers
   * - scratch: the value net of read_data bit 8 in two parts
     - a net that both loses a pin and gains a branch was checked with its new, unwired pin
     - the new pins of a tapped net are left out of its pruning check
   * - router: one short on met1 between the status write branch and a neighbour
     - the branch ended on a stretch of met1 beside the decode's driver, among pins
     - a branch ends on met2 or met3 where the net has such a wire
   * - final stage: one antenna violation (stage 1 lane 0's drop line, met3 side area ratio 1,984 against 400)
     - the branch ended on the middle of the 700 um met3 run, which met4 alone joins to the counters' pins, so the
       new gate saw all of it before met4 is made
     - a branch ends only on wiring that reaches an old pin below met4
   * - final stage: one wiring fault (overlap on a ``scan_en`` copy)
     - the branch laid a wire on its own stretch of the old wire
     - the splice leaves out a branch wire that lies wholly on the net's old wire
   * - final stage: 14 slew and 3 load violations
     - the status write decode (``nor2_1``, six loads) and stage 1's lane 1 drop line (``buf_1``) with their new
       branches, and a read gate 430 um from read_data
     - one spare buffer for each weak tap, the read gates chosen by read_data
   * - final stage: setup -0.845 ns, four slew violations
     - the read gates still stood 150 to 290 um from read_data, and an ``a21oi_1`` drove the long net
     - each pin's weight in the choice of spares, a new net's distance to its nearest placed pin
   * - final stage: one load violation (0.045 pF on an ``a21oi_1``)
     - stage 2's read gate 150 um from its load
     - stage 2's read gate is a ``nand2_1`` beside read_data

The last run passed:

.. code-block:: text

   eco: 18 gates on spares, 18 new nets, 15 tapped nets, 40 pins taken off their nets, 46 nets touched
   route: 46 nets to wire
   violations: 4 between tapped nets and their branches, 0 others
   held: 114506 special nets compared, 0 changed
   splice: 46 nets changed, 0 outside the plan
   final: 0 router DRC markers, 0 antenna violations
   final: 0 opens and dead ends in the wiring
   final: 0 slew, 0 load and 0 fanout violations
   final: slow corner, setup slack 0.416 ns (total 0.0 ns), hold slack 0.548 ns (total 0.0 ns)
   final: typical corner, setup slack 2.078 ns (total 0.0 ns), hold slack 0.227 ns (total 0.0 ns)
   final: fast corner, setup slack 2.623 ns (total 0.0 ns), hold slack 0.107 ns (total 0.0 ns)

The four violations between tapped nets and their branches are the router's view of a branch's end on its net's
own wire, which are one net once spliced; the splice fails on any other. Release 1.3's final stage read +0.488 ns
of setup slack on the same extraction. The branches of the two tie-high nets of the used flops took their whole
wiring, since the flop's reset pin was their only load.

Checks on the wired layout
--------------------------

.. code-block:: text

   make r14-masks          mcon, met1, via, met2, via2, met3 differ; via3, met4, via4, met5 and every base layer equal
   make r14-check-spares   18 spares used, as the gate list names them; every other spare as release 1.3 left it
   make r14-check-floorplan  0 failed (trunk: release 1.3's listed met3 leg)
   make r14-checks         scan shift through 9 chains and 21,954 flops, four-state reset on the synthesized and
                           routed netlists, targets, kit mapping: pass
   make r14-handoff        views checked, 0 failed; make r14-compare-lef: equal to release 1.3's
   make r14-equiv          equivalent to the patched RTL

The route log's 46 nets to wire are the 18 new nets, the 15 branches and the 13 pruned nets that stay below met4,
which the router may adjust (the splice checks that each keeps its remaining pins joined).

021: timing study of the peak-drop flags (release 1.4)
======================================================

Release 1.4 adds two sticky bits in the metal alone, on release 1.3's spare cells, and the locked +0.30 ns setup
goal binds it. Release 1.3 placed its spares by the reach at sign-off's 0 ns limit, so before anything was wired we
timed the exact gate list on release 1.3's routed layout (``make r14-study``, ``flow/cfr_r14/study.tcl``). The study
reads release 1.3's final database and slow-corner SPEF with the functional SDC (5% derates, propagated clocks),
finds every tap by query, chooses the spares as the change stage does (``flow/cfr_r14/edit.tcl``), connects them,
and gives each new net a pi model from the distance between its pins (0.207 fF and 0.9 ohm a micron, release 1.3's
mean extracted capacitance from run 017). A tapped net keeps its reduced extracted load, and its branch adds the
wire to the nearest point of its met1 to met3 wiring and the new pin's capacitance.

Taps before the change (slack of the worst path through the net at the counters or gates it reaches):

.. code-block:: text

   stage1_drop_lane0  net4983 (buf_4, 700 um on met3/met4)   +1.366 ns
   stage1_drop_lane1  net4984 (buf_1, 240 um)                 +0.894 ns
   stage2_drop_lane0  _0447_                                  +2.381 ns
   stage2_drop_lane1  _0523_                                  +1.982 ns
   status_write       u_registers.u_file._0802_ (nor2_1)     +2.945 ns
   status_read        u_registers.u_file._0347_ (nor2_1)     +2.069 ns
   read_value_8       net5277 (value input of bit 8's a22o)   +0.988 ns
   read_value_9       net5278 (inverted value of bit 9)       +0.806 ns
   hold_select        net4867                                 +2.373 ns

The plan's 0.742 ns at the counters is the worst cell of the register file's area; the drop lines themselves reach
their counters with 0.894 to 2.381 ns.

Trials
------

Each row is one run of the study on the gate list of that moment. The flags stood in the register file in all of
them; the per-lane form was not needed, since the register-file form met the goal.

.. list-table::
   :header-rows: 1

   * - gate list and choice of spares
     - flags (ns)
     - worst path through a tapped net (ns)
   * - branches to the tapped net's nearest pin, the read term ORed in front of read_data's data pins
     - +0.36, +0.24
     - +0.30 (stage 1 lane 1's counter), the clear path through a 140 um branch on the status write decode
   * - as above, branch length counted three times in the choice of spares
     - -0.02, +0.77
     - stage 1's clear path through the same decode
   * - branches to the nearest point of the tapped wire, drop taps anywhere on the buffered line
     - +1.34, +0.79
     - -0.73 (read_data bit 9's data pin behind an ``or2_1``)
   * - read terms into the gate input that bits 6 and 7 use, bit 9's inverted value behind an ``and2_1``
     - +1.97, +2.01
     - +0.04 (bit 9's value path)
   * - bit 9's term into its hold input, one buffer for the status read select
     - +1.97, +2.01
     - +0.41 (stage 1 lane 1's counter)
   * - a spare buffer for each weak tap (stage 1 lane 1, status write, status read), read gates by read_data
     - +1.63, +1.70
     - +0.53; the design's worst path stays at +0.488 ns

The last row is the released gate list (``make r14-study`` on it). The first two rows show why a branch on a weak
driver costs more than its length suggests: stage 1's lane 1 line is a ``buf_1`` driving 240 um, and with 25 fF
more its slew read 1.56 ns and its counter's path lost 0.6 ns. The third shows that the read data
pins have under 1 ns, which a gate in front of them uses up; the read terms therefore join the same gate inputs as
bits 6 and 7, before the terms that zero a write's or a refused access's read data (DR-26).

The wired layout was timed again by release 1.3's final stage on its own extraction (run 023) and by sign-off
(run 024). Not covered by the study: hold (checked on the wired layout), and the coupling of the new wires, which
the estimate leaves out.

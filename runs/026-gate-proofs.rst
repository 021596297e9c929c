026: proofs of release 1.5's clock enables and mutants of the change
====================================================================

Every new gate's enable was proved on release 1.4's RTL (``build/r14/src``) with the open formal tools, one task a
gate kind (``formal/r15/gates.sby``, ``make r15-gate-proofs``). The checkers are bound into the RTL, no design
register has an initial value, and a proof of depth 2 therefore covers one edge from every state. The RTL patch had
been written from the power split before these ran; none of its enables had to change.

.. code-block:: text

   ok         gates    register_hold        PASS     expected PASS     0 s
   ok         gates    register_read_data   PASS     expected PASS     0 s
   ok         gates    stage1_tables        PASS     expected PASS    12 s
   ok         gates    stage2_tables        PASS     expected PASS    12 s
   ok         gates    sum_busy             FAIL     expected FAIL     0 s
   ok         gates    sum_widened          PASS     expected PASS     0 s

- ``register_hold``: with ``accept`` low, ``hold_write``, ``hold_address`` and ``hold_data`` keep their value.
- ``register_read_data``: with ``respond`` low, ``reg_rdata`` keeps its value; the asynchronous reset is held
  inactive for the step, since it acts whether the clock runs or not.
- ``stage1_tables`` and ``stage2_tables``: ``cfr_stage`` with its real lanes and the SRAM model; with a port's select
  low, the macro's ``csb`` is high and port 0 is not written, for all six ports of each stage.
- ``sum_busy``: the generator sum register gated by the OR of the contribution valid bits fails at the first step,
  from a state with a non-zero sum and no valid bit, which is DR-30's case. ``sum_widened`` (the sum's own bits ORed
  in) passes. No gate was added for the sum, which loads in most of the window's cycles.

``make r15-enable-proofs`` holds release 1.5's RTL to the plan: each gate's enable, test enable and clock are the
proved expression, ``scan_en`` and the clock (three tasks, 4 s). ``make r15-mutants`` applies 44 faults of the patch,
each alone, and runs the whole release 1.4 bench (12 runs) on the kit that the fault touches, and the enable proofs.
All 44 were caught (4 jobs, 4 min 15 s). A fault that stops a clock or moves a gate to the wrong select fails the
bench; a fault that leaves a clock running (an enable or test enable tied high, a macro clock back on the free clock)
changes no function and is caught by the enable proofs alone.

Each check was seen to fail on a bad input: the hold enable narrowed to ``accept & reg_we``, the read data proof
without the reset assumption, a table enable without ``port0_access`` (both stages) and the sum's widened enable
without ``sum_q`` all failed, the busy-bit enable given to ``sum_busy`` was reported as an unexpected pass, a 4 s
time limit left the stage tasks with no status and the rule failed, and a path without SBY stopped it.

Not checked: the IHP register port's clocking is covered by the RTL proofs, which the two kits share, but the
netlist check of the register clocks runs on sky130 only.

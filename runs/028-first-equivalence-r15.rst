028: sign-off's equivalence checks on the first routed layout of release 1.5
============================================================================

The first layout of release 1.5 to pass release 1.3's final stage, clock trial 2 of run 027, was checked by sign-off's
two equivalence checks before the rest of the sign-off:

.. code-block:: text

   signoff run signoff/cfr_r15.toml --only equiv,rtl --out build/signoff/cfr_r15.equiv
   PASS  equiv        6 of 6 items passed, 30 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          6 of 6 items passed, 174 s

``equiv`` compares the routed netlist with release 1.5's patched RTL synthesized by the same script
(``build/cfr_r15/synth/cfr.v``), ``rtl`` with the patched RTL itself, so the fourteen new clock gates and their
enables are compared as the RTL has them. Neither check can tell a gate's enable from one that is always on, since
both give the same function: that is what the enable proofs and the mutants of run 026 hold.

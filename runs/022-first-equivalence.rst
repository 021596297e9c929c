022: sign-off's equivalence checks on the first routed layout of release 1.4
============================================================================

The first layout of the change that passed release 1.3's final stage (run 023) was checked by sign-off's two
equivalence checks before anything else was built on it:

.. code-block:: text

   signoff run signoff/cfr_r14.toml --only equiv,rtl --out build/signoff/cfr_r14.equiv
   PASS  equiv        6 of 6 items passed, 31 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          6 of 6 items passed, 126 s
   SIGNOFF PARTIAL cfr_r14 (not signed off): 2 passed

``equiv`` compares the routed netlist with release 1.4's patched RTL synthesized by the same script
(``build/cfr_r14/synth/cfr.v``), ``rtl`` with the patched RTL itself. The two spare flops that became
``stage1_drop_flag`` and ``stage2_drop_flag`` were matched to the RTL's registers without a name in common, and the
read data's new terms compared equal through the gates that bits 6 and 7 use. The project's own equivalence check
(``make r14-equiv``) also proved the routed netlist equal to the patched RTL (exit 0, 2 min 24 s). Neither check
looks at scan mode; the flags' scan connections are covered by the crossings check and the scan shift simulation of
the whole sign-off (run 024).

025: release 1.4's power over the stretch in which both stages run
===================================================================

Release 1.5's locked power goal is taken from stage 2's enable (119,666 ns) to the end of the workload. We ran
sign-off's power check alone on release 1.4's layout with that window (``signoff/cfr_r14_window.toml``, which is
``cfr_r14`` with ``[power] from_ns``) and read its power by group and its activity by port, gate and register group
before the release 1.5 patch was written. ``make r15-power-split`` (``scripts/power_window.py``), written after the
patch, gives the same split as tables beside release 1.4's whole-run record (run 024); its figures are the ones
below:

.. code-block:: text

   signoff run signoff/cfr_r14_window.toml --only power --out build/signoff/cfr_r14.window
   PASS  power        4 of 4 items passed, 190 s
           note: activity is counted from 119666 to 139609 ns of the run's 139609
   figures: power_mw=340.09

.. list-table:: Release 1.4 at the typical corner (mW)
   :header-rows: 1

   * - group
     - whole run (15,000 cycles)
     - both stages running (2,134 cycles)
   * - registers
     - 101.50
     - 115.46
   * - combinational
     - 50.18
     - 60.59
   * - clock network
     - 41.82
     - 47.52
   * - macros (Liberty, fixed)
     - 116.69 (48.69, 68.00)
     - 116.52 (48.52, 68.00)
   * - total
     - 310.19
     - 340.09

The window is 30 mW above the whole run, because the generators of both stages and the second stage's data path
work in every cycle of it. What the split showed:

- 15,087 flops on the ungated ``core_clk`` take 95.2 mW of the registers' 115.5 mW. They are the data path, which
  loads in 50 to 55% of the cycles, and the copies of the threshold and gain settings, which never change in the
  window (89 groups of 16 flops or more hold in at least half the cycles, 4.65 mW) but have no enable in the RTL.
- The twelve pulse-table ports take 2.06 mW each, selected or not: the kit's Liberty charges 9.59 pJ for every clock
  edge of a port in either state of its select. Their selects are low in 36 to 100% of the window's cycles, which
  spends 16.39 mW on edges that do no access. The delay lines are read and written on every cycle.
- The generators' gates are on for 0 to 89% of the window, the register file's for 0.9%. The register port's
  holding and read data registers hold in 99% of their ``reg_clk`` cycles (0.16 mW).
- Clock network levels 12 to 14 of ``core_clk`` (1,054 cells) take 38.2 of its 47.5 mW.

Gating the twelve ports by their selects gives at most 16.4 mW and the register port 0.15 mW, so release 1.5 would
stand near 323 mW on the window before any clock tree saving. The split's sums match sign-off's figures within 0.01
mW in every group; the script was seen to stop on a cut ``instances.tsv``, a missing activity line and a Liberty
table that is not a scalar.

Not checked: the share of cycles in which a register group loads a new value is bounded from the per-bit toggle
counts (at least the busiest bit's share, at most their sum), since the activity gives no cycle-by-cycle record.
The write share of port 0 is bounded the same way by ``web0``'s low fraction (zero in the window).

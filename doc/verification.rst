Verification
============

The top-level testbench ``cfr_tb`` (``tb/cfr_tb.sv``) was written from the specification and the interface notes,
without the RTL. It instantiates ``cfr`` once as ``dut``, with its default parameters, and plays one run of case
files that the reference model wrote into ``tests/cases/<run>/``. The run is chosen with ``+test=<run>``. Every
output is compared in every ``core_clk`` cycle, and every register acknowledge is compared for its ``reg_clk`` edge
and its data. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``.

Driving and sampling
--------------------

Times are kept in steps of 100 fs (``timescale 1ns/100fs``), so clock edges fall exactly where the model puts them.

- ``core_clk`` has the period given by ``+period_ns`` (9.3006 ns by default), is low at time 0 and rises at
  Pc/2 + k Pc for edge k.
- ``reg_clk`` has a 20 ns period and rises at 3.1 ns + 20 ns j for edge j. No edge of one clock meets an edge of
  the other.
- At each falling edge of ``core_clk`` (and at time 0) the bench first compares the outputs with line k of
  ``expect.hex`` under its two mask bits, and then drives line k of ``samples.hex``.
- The requester samples ``reg_ack`` and ``reg_rdata`` 2 ns before each ``reg_clk`` edge and drives the request
  2 ns after it. It follows the model's state machine exactly (idle, request, wait for ``reg_ack`` low), so the
  acknowledge edge of every access is known in advance.
- Reset events are applied at the times that ``resets.hex`` gives. ``test_mode``, ``scan_en`` and ``scan_in`` are
  held low.

The bench reads the case files only with ``$readmemh`` and writes no file. It uses no random numbers, so a gate-level
run from a random start state sees the same stimulus.

Checks of the bench's own
-------------------------

Besides the comparison with the files, the bench checks these rules of the specification itself. Each is judged
only after a clock edge has passed with the reset of its side asserted, because the block may start from a random
state.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - sample outputs
     - ``out_data`` and ``out_phase`` of a lane are zero while its ``out_valid`` is low
   * - capture bus
     - ``cap_out_data`` equals ``cap_in_data`` of three cycles before; ``cap_out_valid`` and ``cap_out_frame`` follow
       the same delay and are low while the core domain is in reset (released at the second edge after
       ``core_rst_n`` rises)
   * - acknowledge
     - ``reg_ack`` never rises while no request is pending, and is low while either reset is asserted
   * - read data
     - ``reg_rdata`` is stable while ``reg_ack`` is high and changes only where ``reg_ack`` rises (not judged across
       a reset)
   * - scan
     - ``scan_out`` is zero, since ``test_mode`` is low
   * - run length
     - every access in ``access.hex`` has been acknowledged and every reset event applied by the end of the run;
       an access still waiting for ``reg_ack`` at the end is reported by the watchdog
   * - workload figures
     - latency at most 600 cycles and at least 2.0 samples a cycle (``workload`` only)

Mismatches are counted. The first ten are printed in full with the cycle, the signal and the expected value, and the
run then ends with the count and ``BENCH FAIL``.

Figures
-------

Every run with a valid output prints the latency, and the ``workload`` run also prints the throughput. Sign-off takes the figures of
the ``workload`` run.

- ``FIGURE latency_cycles`` counts the cycles from the cycle in which the first valid sample after a core reset is
  on ``in_data`` (the first one that the block takes, at the third edge after the release or later) to the cycle in
  which the first valid result is on ``out_data``. A core reset between the two starts the count again. The
  specification gives 584.
- ``FIGURE samples_per_cycle`` is the number of valid output samples of both lanes over the 10,000 cycles that start
  at the first valid output. The ``workload`` run fails if it is shorter than that window.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - design review cases
   * - ``workload``
     - four antennas with 10 MHz carriers, clip threshold 1.5 dB above stage 1, every cycle valid after reset,
       counters read at the end; gives the figures and the activity for power
     - DR-1
   * - ``registers``
     - every register read at reset and written and read back, unused bits, unmapped addresses, W1C and
       clear-on-write, both pulse tables loaded and read back, a table access refused while the stage is enabled
     - DR-3
   * - ``table_access``
     - a stage disabled just after a peak and a new pulse loaded at once; the writes wait with ``reg_ack`` low
       until the stage is idle, and the idle bit is read while draining and after
     - DR-3
   * - ``reset_core``
     - ``core_rst_n`` alone for 40 ns in mid-traffic, valid samples from the first cycle after it, an access right
       after it, and the reset in each ``reg_clk`` cycle of a read and of a write with the request held
     - DR-6, DR-7, R2-2
   * - ``reset_reg``
     - the same with ``reg_rst_n`` alone, including a threshold write that meets the reset and is read back
     - DR-7, R2-1, R2-2
   * - ``reset_both``
     - both resets together at the minimum length, at several offsets, in mid-traffic and during accesses
     - DR-7, R2-2
   * - ``pool``
     - more than three peaks of one antenna within 256 samples in both stages, so peaks are dropped and counted
     -
   * - ``saturation``
     - full-scale and -32768 samples, gain 0xFFFF, thresholds 0 and 0xFFFF, so that every saturation and rounding
       path is taken
     -
   * - ``midstream``
     - enables, thresholds and gains of the clip and both stages changed in mid-stream, some next to peaks in flight
     -
   * - ``isolated``
     - isolated peaks at random phases with gain 1.0, then 2000 quiet cycles; regrowth counters and stage 2
       allocations read zero
     - DR-2, DR-8
   * - ``phase``
     - ``in_phase`` held during an idle gap, an odd-length gap a few samples before a peak, phase errors counted and
       the sticky bits read and cleared
     - DR-9
   * - ``clip_order``
     - clip threshold 20000 under a stage 1 threshold of 22000 with a peak of 30000, which must not be allocated,
       and a clipped run of five samples that must give exactly one allocation
     - DR-1, R2-3

DR-6 and DR-8 are also covered by the gate-level runs from random and all-ones start states, which sign-off makes
with this bench. DR-4, DR-5, DR-10, DR-11 and R2-4 concern the floorplan, size and timing and have no bench run.

Running the bench
-----------------

Sign-off builds the bench in Verilator and runs it once for each run that the design JSON lists, from the
project's root. The same can be done by hand, with the RTL files that ``designs/cfr.json`` names and the models of
the kit cells and macros::

    verilator --binary --timing -Wno-fatal --timescale 1ns/100fs --top cfr_tb -Mdir build/tb/obj -o cfr_tb \
        $(python3 -c 'import json; print(*json.load(open("designs/cfr.json"))["files"])') \
        rtl/kit/sky130/model/*.v tb/cfr_tb.sv
    build/tb/obj/cfr_tb +test=workload +period_ns=9.3006

The build takes about 20 seconds and the twelve runs about 7 seconds together. ``make bench`` runs every run in the
four-state simulator instead (see ``tools/README.rst``).

Regrowth status bits (release 1.1)
----------------------------------

Release 1.1 adds the ``status_bits`` case for ``STAGE1_REGROWTH`` and ``STAGE2_REGROWTH`` (``STATUS`` bits 6 and 7).
Both stages stay disabled and the clip is off, so every sample reaches the regrowth checks unchanged. The noise
(RMS 100) stays far below every threshold that the case uses, and a single sample of magnitude 4500 or 12000 gives a
regrowth event 304 edges later in stage 1 and 588 edges later in stage 2.

Sign-off allows twelve bench runs and release 1.0 has twelve, so the case is played in the run of ``registers``,
after it. ``+test`` takes a comma-separated list for this (``+test=registers,status_bits``), and each case of the
list starts from its own time zero with both clocks restarted and both resets asserted at 1 ns, as a run of its
own does. A mismatch names its case and gives the time from that case's start. ``+cases=<folder>`` selects where
the case files are (default ``tests/cases``), and every run of the release 1.1 design JSON reads
``build/eco1/src/tests/cases``, where the patched model writes them.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - design review cases
   * - ``registers,status_bits``
     - the ``registers`` case, then one regrowth event on each of the eight event lines with ``STATUS`` read before
       and after it, a read and a write of one at the edge that sets each flag, a clear of one flag with the other
       set, each reset alone and both together in mid-traffic with an access in the first ``reg_clk`` cycle after
       it, and all eight regrowth counters driven to 0xFFFF before one more event into a stopped counter of each
       stage
     -

The generator checks that the case holds the collisions that it is made for. It fails unless the model counts two
reads at an edge that sets a flag, six clears at such an edge and two flags set by events into counters at 0xFFFF
alone, and it fails if any regrowth event before the resets is not a planned one. Each of these checks was seen
to fail on a stimulus moved by two cycles, on a stray sample above a threshold, or on a drive 430 cycles short.

The case was also run on copies of the release 1.1 RTL with one fault each in the register file's regrowth flags.
Each fault failed the ``status_bits`` case in Verilator, and the first two in the four-state simulator too:

.. list-table::
   :header-rows: 1

   * - fault
     - first failing check (access of the case, ``reg_rdata`` seen and expected)
   * - bits 6 and 7 swapped in the ``STATUS`` read
     - 4, read after the event of stage 1, lane 0, antenna 0: 0x83, expected 0x43
   * - a write of one wins over an event at the same edge
     - 54, read after the clear of bit 6 at its setting edge: 0x03, expected 0x43
   * - each flag cleared by the other flag's bit
     - 47, read after a clear of bit 6 with both set: 0x43, expected 0x83
   * - set by counter increments, so not at a counter at 0xFFFF
     - 90, read after the event into the stopped counter 0x010: 0x03, expected 0x43
   * - a read returns the value after its edge
     - 40, read at the setting edge of bit 6: 0x43, expected 0x03
   * - flags also cleared by ``reg_rst_n``
     - 69, first access after the register reset: 0x03, expected 0xC3
   * - flags on the gated register clock
     - 4, read after the event of stage 1, lane 0, antenna 0: 0x03, expected 0x43

With ``status_bits`` added, the twelve runs take 13 to 17 s together in Verilator (sign-off's bench check, 20 to 24 s
with the build).

Peak-drop status bits (release 1.4)
-----------------------------------

Release 1.4 adds the ``drop_status`` case for ``STAGE1_DROP`` and ``STAGE2_DROP`` (``STATUS`` bits 8 and 9), played in
the run of ``pool`` (``+test=pool,drop_status``), since sign-off allows twelve runs. Its model and cases come from
release 1.4's patches (``eco/r14/model.patch``, ``eco/r14/bench.patch``); the locked bench, model and release 1.1
patches are unchanged. The case runs 171,000 cycles with 622 accesses and 12 resets:

- drops in each stage on lane 0, on lane 1 and on both lanes at one edge, with ``STATUS`` cleared first, read after
  three allocations (zero) and after the drop (set), and the drop counters read;
- peaks with both stages disabled, which set nothing;
- for each stage a read at the setting edge (the old value), and a clear at the setting edge with the flag clear and
  with it set before (the bit stays set);
- bits 2 to 7 set and cleared while bits 8 and 9 are set and cleared the other way, and the reverse;
- writes while the flags are set (``STATUS`` with zero and with single clear bits, ``CTRL`` with bits 8 and 9 set)
  and a ``STATUS`` read that carries write data 0x300; every write must return ``reg_rdata`` zero, which the bench now
  checks directly on every write of every run (DR-26);
- the core reset in mid-traffic with an access in the first cycle after it (flags and drop counters read zero), the
  register reset alone while stage 2 keeps dropping (bit 8 still set at the first access), and both together;
- all four drop counters driven to 0xFFFF, then one more drop into a stopped counter of each stage.

The generator fails unless every drop is in its plan and the model counts the collisions that the case is made for
(two reads, four clears and two drops at 0xFFFF). On release 1.1's RTL, whose bits 8 and 9 stay zero, five of the
twelve runs fail and ``drop_status`` alone gives 27 mismatches.

``make r14-mutants`` applies 18 faults of the RTL change, one at a time, to a copy of the patched RTL
(``eco/r14/mutants.toml``, ``scripts/r14_mutants.py``) and runs the bench on each: stuck flags, a lost clear, a clear
by the wrong data bit, by any register write or by a read, a clear winning over a drop, lost resets, the lanes joined
by AND, a single lane, the wrong stage, a set on allocation, a set only while the counter counts, bits 8 and 9
swapped, a read returning the new value and flags reaching ``read_data`` on a write. All 18 are caught. The runner
fails on a fault whose text is not found once in the patched file, on a line of the patch that no fault changes, on a
failing bench without faults and on a survivor; each was seen once. It runs in CI.

Clock gates (release 1.5)
-------------------------

Release 1.5 changes clock enables only, so the release 1.4 bench, model and cases judge it unchanged, on its RTL and
on every netlist. No bench case was added. Three kinds of check cover the new gates:

- Gate proofs on release 1.4's RTL (``make r15-gate-proofs``): with a planned enable low, the group keeps its value
  at the next edge from an unconstrained state, and a gated pulse-table port is deselected and not written. The
  generator sum register gated by its busy bits must fail, and does (run 026).
- Enable proofs on release 1.5's RTL (``make r15-enable-proofs``): each gate's enable, test enable and clock are the
  proved ones. A gate whose enable is always high changes no function, so no bench run can see it.
- Mutants (``make r15-mutants``, ``eco/r15/mutants.toml``, ``scripts/r15_mutants.py``): 44 faults of the patch, each
  run on the whole bench of the kit that it touches and on the enable proofs. All 44 are caught, the ones that leave
  a clock running by the enable proofs alone. The runner fails on a fault whose text is not found once, on a line of
  the patch that no fault changes and on a survivor.

All three run in CI. The four-state reset check on release 1.5's netlists watches the block's outputs; that the new
enables are known after reset follows from their sources, which are reset registers (the generators'
``table_enable``, the register file's access registers and the port's ``request`` and synchronized acknowledge) and
the ``reg_req`` port, and is not checked on its own.

Mutants and coverage
--------------------

Sign-off draws mutants of the RTL and runs the bench on each. The first draw left four survivors over all modules
and four in control logic. The cases were then extended for them: samples whose squared magnitude equals a
threshold's square exactly, for twelve thresholds with many bits set; peaks whose neighbour matches their magnitude
before the clip down to each bit; complex pulse taps in stage 2; and a saturation run of 144,600 cycles that drives
the counters to 0xFFFF and past it. In the whole sign-off run of the routed block the bench caught 29 of 30 over all
modules and 17 of 20 in control logic, and covered every RTL line and branch. The survivors below change nothing
that a port can show. The whole sign-off of release 1.1 (run 012) drew its mutants from the release 1.1 RTL and
caught the same 29 of 30 and 17 of 20, with the same four survivors, and its bench covered every line and branch of
that RTL.

.. list-table:: Survivors and why they stand
   :header-rows: 1

   * - mutant
     - reason
   * - lost reset on one word of stage 2's lane 1 flag delay
     - the word loads its neighbour's zero at the first clock edge inside any reset, so no port can show it
   * - ``table_access`` stuck at 1 in stage 2's table read
     - it only keeps a clock gate open after register reads; every register it touches is rewritten or masked
   * - port 0 enable of stage 2's table copy 2 stuck at 1
     - extra reads whose data the generator masks or reads anyway
   * - the read data's completion condition stuck at 1
     - it changes ``read_data`` only while the core domain is in reset, and every acknowledge after a reset carries
       data from a new access

Own checks
----------

These scripts cover what the bench and sign-off do not, each seen to fail on a broken input:

- ``scripts/scan_shift.py`` shifts a pseudo-random stream, a walking one and all ones through the nine chains of a
  netlist (25 MHz, ``test_mode`` and ``scan_en`` high) and reads ``scan_out`` at each chain's length, and checks that
  ``scan_out`` is low while ``test_mode`` is low.
- ``scripts/reset_xcheck.py`` runs ``tests/gate/cfr_xcheck_tb.sv`` on a netlist in the four-state simulator from X:
  after both resets, and each alone, no control output is X and ``out_data`` is zero while ``out_valid`` is low.
- ``scripts/check_targets.py`` counts the placed cells against the ceiling and traces each capture-bus bit through
  exactly three flip-flops.
- ``scripts/check_kit_mapping.py`` holds the kit mapping notes to the wrappers in ``rtl/kit``: every wrapper and
  every kit cell that it instantiates has its row, with the right cell names and macro pins, and the clock buffers
  are those of the layout settings. It does not check the read timing figures.
- ``scripts/check_views.py`` holds the hand-off views to the final layout: the LEF's pins and outline equal the
  DEF's, every port of the netlist is in the LEF and in each timing view, and the views' setup, hold and
  clock-to-output at the port registers agree with the block's own timing in the same session within 25 ps.

``make checks`` runs the first four on the final netlist; ``make handoff`` ends with the fifth. For release 1.1,
``make eco1-checks`` and ``make eco1-handoff`` run them on the ECO layout (the view check also requires the supply
labels there), and ``make eco1-check-floorplan`` runs the floorplan and scan check on it. The ECO stage has two
scripts of its own:

- ``scripts/eco_cones.py`` traces the changed registers' fan-in cones in the new netlist. It stopped on a register
  that the netlist lacks (a misspelt name, and the new flag asked of release 1.0's netlist) and on a changed
  register whose clock is not its sibling's.
- ``scripts/frozen_table.py`` writes sign-off's frozen table from the ECO's list of changes. It stopped on a line it
  cannot read and on a list that names no new register. Sign-off's rebuilt check holds the committed table to the
  one that the ECO writes.

Release 1.2 runs the same checks on its own layout (``make r12-checks``, ``make r12-handoff`` with the supply
labels, ``make r12-check-floorplan``) and adds these, each seen to fail on edited inputs:

- ``scripts/check_trunk.py`` holds the routed ``core_clk`` trunk to the floorplan's plan: the trunk buffers at their
  planned places, the double-width rule on every trunk net, horizontal runs over 10 um on met3 and vertical ones on
  met4, no trunk wire over a macro, and the run past the west table inside the ``in_`` corridor. It failed on a
  moved buffer, a changed master, a run on another layer, a run over a macro or out of the corridor, a missing net
  and an unreadable routing word. ``make r12-check-floorplan`` runs it with the floorplan and scan check.
- ``scripts/compare_lef.py`` holds release 1.2's abstract to release 1.1's: macro, class, size, every pin with its
  direction, use and shapes, and the pin order must be equal, and only the obstructions may differ. It failed on a
  moved pin, a renamed pin, a changed size and two pins swapped in order (``make r12-compare-lef``).
- ``scripts/clock_figures.tcl`` reads a final layout at one corner and mode, and ``scripts/clock_targets.py`` holds
  the figures to the clock targets of the specification's release 1.2 section (``make r12-clock``; ``make
  eco1-clock`` prints release 1.1's beside them without targets). The targets failed on a figure moved past each
  limit, a missing or cut-short figures file, a repeated run and a missing power report.
- ``scripts/power_split.py`` splits a sign-off power run by group, unit and origin of each cell. It stopped on a
  missing folder, a cut-short report, an instance table that does not cover the netlist and a missing Liberty.

A miss of these checks that stays is a row of ``signoff/own_pending`` with its figure and reason (the trunk's port
leg, and the clock targets for levels, insertion and derated offset); the check prints the row's reason with the
miss and does not count it, and prints a note for a row that no longer matches.

Release 1.3 runs the same checks on its own layout (``make r13-checks``, ``make r13-handoff``, ``make
r13-check-floorplan``, ``make r13-compare-lef`` against release 1.2, ``make r13-clock``), with its misses under the
row prefixes ``r13-trunk:``, ``r13-clock:`` and ``spare:``, and adds these:

- ``scripts/check_spares.py`` holds the final layout to the spare plan that the spare and critical stages write:
  groups by kind of area against the specification's counts, every planned cell present with its master, site,
  orientation and fixed status, within 24 um of its group's point, no spare cell outside the plan, every input on a
  tie cell of its group at the right level, no output driving a net, at most 11 loads a tie cell and a free site or
  filler on either side of it, every flop's clock on an ungated ``core_clk`` net, and the distance from every placed
  logic cell to the nearest group against its area's reach (the named logic's cells found by tracing their
  registers' one-cycle fan-in). It failed on a resized and moved spare cell, a spare output put on a tie net with a
  spare input taken off it, a plan line naming an unknown group, and groups whose cells spread over hundreds of
  microns (run 017). ``make r13-check-floorplan`` runs it with the floorplan and trunk checks.
- The floorplan check takes the spare plan and counts the spare flops apart from the scan chains; without it, it
  failed on 198 flops in no chain.
- ``scripts/spare_reach.py`` derives the reach table from the timing of release 1.2's layout. It stopped on a floor
  table with a macro missing and on a cell placed inside a macro.
- The clock targets hold every clock tree pin to 0.30 ns for release 1.3; the first release 1.3 layouts failed it.

Release 1.4 runs the same checks on its layout (``make r14-checks``, ``make r14-handoff``, ``make r14-compare-lef``,
``make r14-check-floorplan`` with the trunk under the row prefix ``r14-trunk:``, ``make r14-clock`` under
``r14-clock:``), and adds these:

- ``scripts/check_spare_use.py`` holds the change to its gate list: every spare of release 1.3 in place, the used
  spares exactly those the gate list names with their pins on its nets, every other spare connected as in release
  1.3, tie nets with their drivers and spare loads only, and a table of the spares left by kind and area. It failed
  on a used spare missing from the gate list, a spare moved by one site, an unused spare's input taken off its tie
  net, a gate list naming a wrong net, and one broken layout that showed thirteen more faults at once.
- ``scripts/mask_list.py`` compares the GDS of releases 1.3 and 1.4 layer by layer and fails when a held layer
  differs. On two copies of release 1.3's GDS with one met3 box added it listed met3 alone, and with a met4 box it
  failed.
- ``scripts/clock_compare.py`` sets release 1.4's clock figures beside release 1.3's and fails when the tree's cells
  or sinks differ or a latency, skew, slew or offset moves by more than 0.010 ns. Given release 1.2's figures
  against release 1.3's it failed twelve items.
- ``scripts/eco_def.py`` stops when a held net's wiring changed in the router's output, a net outside the plan
  differs after the splice, a pruned net falls apart or still touches its removed pin, or the router left a
  violation anywhere but at a branch's end on its own net. Each of these was seen on a broken input, and the wiring
  chain's own trials are in run 023.

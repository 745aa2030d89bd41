R8: make signoff from a clean checkout, both revisions
======================================================

What was run
------------

``make signoff CPUS=0-11 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--keep-going``
in a fresh clone of commit 7948c07 with an empty build folder, from 05:02
to 09:04. Nothing was pulled into the clone during the run. Before it,
the ECO layout of that commit had been read on its own (``make eco-layout``,
``make eco-equiv``, ``signoff run signoff/csi_engine_eco.toml --only
lock,design,rtl``): it counted 399 cells, was proved EQUIVALENT, and the RTL
comparison, the check listed as a fault in run R7, passed (7 of 7 items) in
signoff 1.6d.

Changes since R7 that the run judged:

* ECO stage: the budget's P4 path was 10.3 ps late on the router's
  extraction of the mended layout. Its start, the flop of ``cand_word[4]``
  of point 0 (SDFHx1, RVT), drove 13 loads at a slew of 247 ps, and the
  inverter after it 9 loads at 167 ps, once the patch logic loaded them.
  The stage now gives a late new register faster base cells at the start of
  its path, one at a time, each the SLVT twin of its own footprint (same
  pins and wires, one resized cell each). The flop alone was enough: in a
  timing probe of the mended layout with that flop swapped, the path read
  +137.0 ps, and the stage's last report in this run found no late new
  register.
* ECO stage: a port reaches the patch logic through its input buffer also
  where hold repair made that buffer a hold buffer (``rst_core_n``, behind
  an HB2xp67); a port without one stops the stage.
* ECO bench: the sequence case ends with a report at a budget of 64, meant
  for the survivor of R7 (below, it did not catch it).
* ``eco-pick-bound`` joined the ECO's steps.

Wall time of each part
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - flow (synthesis to GDS, base)
     - 410
     - PASS
   * - views (base)
     - 114
     - PASS
   * - whole sign-off, base
     - 3,610
     - SIGNOFF PASS, 30 checks (record included)
   * - clock-check, scan-shift, gate, check-floorplan, xcheck, equiv
     - 29, 18, 31, 17, 1, 189
     - PASS
   * - trace-compare, trace-compare-routed, pick-bound
     - 20, 1,303, 17
     - PASS
   * - eco-src, eco-synth, eco-layout, eco-count, eco-gds, eco-design
     - 1, 24, 89, 7, 28, 1
     - PASS (399 cells)
   * - eco-views
     - 101
     - PASS
   * - whole sign-off, ECO
     - 3,757
     - SIGNOFF FAIL: 29 passed, clocks failed
   * - eco-clock-check, eco-scan-shift, eco-xcheck, eco-equiv, eco-trace-compare, eco-pick-bound
     - 26, 19, 2, 134, 11, 12
     - PASS
   * - eco-check-floorplan
     - 28
     - FAIL (chain lengths, listed)
   * - eco-trace-compare-netlist
     - 4,502
     - PASS: 18 of 18 runs cycle-exact on the routed netlist

The base revision
-----------------

Signed off a third time, figure for figure as in R5 and R7
(``R8_signoff_base.txt``): SIGNOFF PASS with 30 checks, setup +36.069 ps at
SS, hold +5.603 ps at FF, IR 2.354% (VSS), 186.98 mW, 118,594 cells after
synthesis. Every own check passed: clock check (clk_core 321.5 to 377.7 ps
at SS), scan shift through all 32 chains, floor plan (10 of 10, chains of
1,127 and 1,128 flops), gate, four-state check, equivalence (EQUIVALENT),
the cycle-exact comparison of the RTL and of the routed netlist (12 of 12
runs each), and the pick bound (6 cycles over 15,262 picks and 529 subset
starts).

The ECO revision
----------------

The ECO layout (399 cells: 398 added, the flop above resized) passed 29 of
sign-off's 30 checks (``R8_signoff_eco.txt``): electrical (the reset port
now through its buffer), rtl (7 of 7), coverage (99.7% of lines, 99.5% of
branches), mutants (27 of 30, control 18 of 20), frozen (5 of 5, 80 new
sinks excepted), goals (eco_cells 399 of at most 400), slack (setup +33.3
ps at SS on ``u_pursuit.mask[3]`` to point 2's state gate, a base path;
hold +5.6 ps at FF), DRC, LVS, IR (2.35%), power (187.1 mW) and the record
check against R7's row. It failed one:

.. code-block:: text

   FAIL  clocks   slew/func/TT: 63.818 ps (at most 60), u_settings_sync.active[170]$_DFFE_PP_/CLK; 4 of 35489 pins over

The two new flops on each of two leaves of the crossing's core-side gated
clock sat 86 um from the nearest register of their leaf, at the mean of
the cells that their data connects, and hung that much clock wire on the
leaf: its worst slew at SS rose from 43.8 ps in the base to 77.1 ps
(``make eco-leaf-slews``). Two new flops of ``u_ingest.captured`` on other
leaves sat 43 um away (26.2 to 69.5 ps at SS, under the limit at TT). The
ECO stage now moves each new register to within 10 um of the register
whose leaf it joins (``ECO_CLOCK_REACH``); run R9 signs off that layout.

Mutants: the survivor of R7, bit 6 of ``budget_left`` stuck at 0 in point
2's port flag, survived again. The report at a budget of 64 could not
catch it: a subset's first pick adds no atom, so 64 are left at the
second pick's flags, but the mutant only moves a point-2 port from the
second pick to the third, and the report comes out the same. A case that
does catch it (case ``upper``) came after this run; see R9.

The own checks passed on the ECO layout, as in R7, but for the chain
lengths of ``eco-check-floorplan`` (1,127 to 1,145 flops, listed in
``signoff/pending``): clock check (clk_core 321.5 to 391.2 ps at SS, skew
69.7 ps), scan shift through the chains with the new flops, four-state
check, equivalence with the synthesized patched RTL (EQUIVALENT), the
cycle-exact comparison of the patched RTL (18 of 18 runs) and the pick
bound over every run, budget runs included (6 cycles over 32,765 picks and
1,318 subset starts).

On the ECO's routed netlist the cycle-exact comparison passed all 18 runs
(4,502 s; budget_bind alone about 65 minutes, under the limit of 90), which
closes that item of R7, and the pick bound held on those traces too.

The driver ended ``MAKE SIGNOFF FAIL: 2 of 28 steps failed
(eco:eco-signoff-run, eco:eco-check-floorplan)``.

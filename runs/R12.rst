R12: make signoff from a clean checkout, both revisions, balanced ECO chains
============================================================================

What was run
------------

``make signoff CPUS=0-14 THREADS=8 SIGNOFF_JOBS=15 SIGNOFF_FLAGS=--keep-going``
in a fresh clone of commit 332a46f with an empty build folder, from 18:40
to 22:35. Nothing was pulled into the clone during the run. The commit holds
the ECO stage of R11 (scan chains balanced by segment swaps) and an empty
``signoff/pending``. The thread count is R10's (8); the run had 15 cores
instead of 12, and the sign-off 15 jobs.

Both layouts came out as before: the base DEF is identical to R10's (and
so to R5's to R9's), and the ECO DEF is identical to R11's (397 cells
added, 0 resized, 0 moved; chains of 1,129 to 1,130 flops).

Wall time of each part
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - flow (synthesis to GDS, base), views
     - 423, 97
     - PASS
   * - whole sign-off, base
     - 3,217
     - SIGNOFF PASS, 30 checks (record included)
   * - clock-check, scan-shift, gate, check-floorplan, xcheck, equiv
     - 20, 13, 22, 11, 0, 146
     - PASS
   * - trace-compare, trace-compare-routed, pick-bound
     - 15, 1,279, 13
     - PASS
   * - eco-src, eco-synth, eco-layout, eco-count, eco-gds, eco-design, eco-views
     - 1, 21, 93, 10, 42, 1, 115
     - PASS (397 cells)
   * - whole sign-off, ECO
     - 3,845
     - SIGNOFF PASS, 30 checks (record included)
   * - eco-clock-check, eco-scan-shift, eco-check-floorplan, eco-xcheck, eco-equiv, eco-trace-compare, eco-pick-bound
     - 23, 14, 20, 1, 105, 8, 9
     - PASS
   * - eco-trace-compare-netlist
     - 4,463
     - PASS: 18 of 18 runs cycle-exact on the routed netlist

The base revision
-----------------

Signed off a fifth time, figure for figure as in R5, R7, R8 and R10
(``R12_signoff_base.txt``): SIGNOFF PASS with 30 checks, setup +36.069 ps
at SS, hold +5.603 ps at FF, 186.98 mW, 118,594 cells after synthesis.
Every own check passed on it.

The ECO revision
----------------

Signed off for the first time from a clean checkout
(``R12_signoff_eco.txt``): SIGNOFF PASS with 30 checks, figure for figure
as in R11. Among them the RTL comparison (7 of 7 items, in 2,971 s; 2,173 of
109,368 compare points rest on random cycles, as the check notes), setup
+36.069 ps at SS (a base path of the projection lane), hold +5.574 ps at
FF, clocks 16 of 16 (clock slew at TT 34.6 ps at most, port skew 21.8 ps at
SS), frozen 5 of 5, goals (eco_cells 397 of at most 400, 2,264 cycles a
report), DRC, LVS, IR (2.35% VSS), power 187.08 mW, coverage (99.7% of
lines, 99.5% of branches), mutants (28 of 30, control 18 of 20), equiv,
crossings and record.

Own checks on the ECO layout: clock check (clk_core 321.5 to 382.2 ps at
SS, skew 60.7 ps), scan shift through every chain, the floor plan check
with the chains (10 of 10: clk_core 1,129 to 1,130 flops, clk_ctrl 469),
the four-state check, equivalence with the synthesized patched RTL
(EQUIVALENT), the cycle-exact comparison of the patched RTL and the pick
bound over every run, budget runs included (6 cycles over 32,861 picks and
1,324 subset starts).

The ECO's routed netlist
------------------------

``eco-trace-compare-netlist`` passed all 18 runs (4,463 s): the routed
netlist of the balanced layout is cycle-exact against the baseline, budget
runs included, and the pick bound held on its traces (6 cycles over 32,861
picks and 1,324 subset starts).

The driver ended ``MAKE SIGNOFF PASS: 28 steps passed``: both revisions
pass sign-off from one clean ``make signoff`` run, with every own check on
both.

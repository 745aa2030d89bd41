R7: make signoff from a clean checkout, both revisions
======================================================

What was run
------------

``make signoff CPUS=0-11 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--keep-going``
in a fresh clone of commit 1cb7b58 with an empty build folder, starting at
23:18. It rebuilt the base revision from synthesis to GDS, wrote its views,
ran the whole sign-off of ``signoff/csi_engine.toml`` (not recorded) and the
project's own checks, then built the ECO revision from the base's routed
database and ran the same for it. While the base part ran, the ECO's patch
logic was mended (run R6, attempt 5), and commits up to 2ed3955 were pulled
into the clone before its ECO part began. They change only ECO files
(``eco/``, ``eco.mk``, ``flow/9_eco.tcl``, ``signoff/csi_engine_eco.toml``),
documents, the mutant proofs and one make variable in ``tools/tools.mk``;
nothing that the base part had built or judged. The ECO sign-off ran with
``--record``, since ``runs/signoff.csv`` held no row for it yet.

Wall time of each part
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - flow (synthesis to GDS, base)
     - 477
     - PASS
   * - views (base)
     - 121
     - PASS
   * - whole sign-off, base
     - 3,688
     - SIGNOFF PASS, 30 checks
   * - clock-check, scan-shift, gate, check-floorplan, xcheck
     - 26, 18, 26, 16, 0
     - PASS
   * - equiv, trace-compare, trace-compare-routed, pick-bound
     - 170, 24, 1,534, 26
     - PASS
   * - eco-src, eco-synth, eco-layout, eco-count, eco-gds, eco-design
     - 1, 34, 107, 9, 42, 1
     - PASS (398 cells)
   * - eco-views
     - 106
     - PASS
   * - whole sign-off, ECO, with ``--record``
     - 3,630
     - SIGNOFF FAIL: coverage, mutants, rtl, clocks, electrical
   * - eco-clock-check, eco-scan-shift, eco-xcheck, eco-equiv, eco-trace-compare
     - 20, 15, 1, 143, 11
     - PASS
   * - eco-check-floorplan
     - 24
     - FAIL (chain lengths)
   * - eco-trace-compare-netlist
     - 2,003
     - FAIL: budget_bind timed out after 1,800 s; 16 of 18 runs passed

The base revision
-----------------

The base revision repeated run R5 figure for figure: the same synthesis
(118,594 cells), the same layout (129,583 placed cells, 62.98%), setup
+36.069 ps at SS, hold +5.603 ps at FF, IR 2.354% (VSS), 186.98 mW. Its
sign-off now also passes the record check against R5's row, which R5 itself
wrote (``R7_signoff_base.txt``):

.. code-block:: text

   SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  mutants      2 of 2 items passed (28 of 30, control 18 of 20)
   PASS  rtl          not a full proof: 2195 of 109128 compare points rest on 20000 random cycles

Own checks on the base layout: clock check (clk_core 321.5 to 377.7 ps at
SS, skew 56.2 ps), scan shift through all 32 chains (35,404 flops), floor
plan (10 of 10), gate (53 figures, 0 listed misses), four-state check,
equivalence (EQUIVALENT), cycle-exact comparison of the RTL and of the
routed netlist (12 of 12 runs each) and the pick bound (6 cycles over
15,262 picks and 529 subset starts).

The ECO revision
----------------

The ECO revision was rebuilt from the base's routed database in under
four minutes to the same 398 cells as in run R6, and its sign-off passed 24
checks (``R7_signoff_eco.txt``), among them slack (setup +36.069 ps and
hold +5.603 ps, the base's own worst paths), frozen (pins, pin order,
outline and clock tree, with the 80 new sinks excepted), goals
(eco_cells = 398, at most 400), equiv against the synthesized patched RTL,
crossings, DRC, LVS, IR (2.35%) and gatesim. It failed five:

.. code-block:: text

   ERROR coverage     the bench does not build: ... Cannot find include file: 'tb/csi_budget_runs.svh'
   ERROR mutants      the bench does not build: (the same)
   FAIL  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, rst_ctrl_n
   FAIL  clocks       slew/func/TT: 68.619 ps (at most 60), u_settings_sync.active[168]$_DFFE_PP_/CLK; 8 of 35489 pins over
   FAIL  rtl          64 of 33692 registers' next states differ from the RTL: u_quantizer.x_i[0][0], ...
                      1808 registers of the RTL have no partner: u_quantizer.term_qi[1][94], ...

* The extra bench, which holds the six base runs that do not fit the
  ECO's twelve, took no include folder. The budget runs are now inline in
  the testbench patch, and ``signoff run signoff/csi_engine_eco.toml
  --only lock,design,bench,coverage,mutants`` then passed: coverage 99.7%
  of lines and 99.5% of branches, mutants 27 of 30 and 18 of 20 in
  control logic. A new survivor, bit 6 of ``budget_left`` stuck at 0 in the
  port flag's compare, shows only where the budget left lies between 64
  and 67 when a port flag is taken, which no budget run reaches; it needs a
  run of its own.
* The patch logic took the reset and scan mode ports on their own nets.
  The ECO stage now takes a port through its input buffer.
* The eight new flops of the active budget all joined one leaf. The stage
  now puts at most two new registers on a leaf.
* The RTL comparison left the quantizer's two-dimensional product
  registers unpaired, as it did once in base run R4 with no change to the
  design; the quantizer is untouched by the ECO, and both equivalence
  proofs of the layout passed. It is listed as a fault of the check.
* The chains of the new flops' clock neighbours grew, so ``make
  eco-check-floorplan`` found chains from 1,127 to 1,159 flops. Keeping them
  within one flop of each other sent the scan hops across the die and
  needed 94 more cells, so the ECO keeps the neighbours' chains and lists
  the imbalance.

The ECO layout with the first three fixes (commit a1489f9) counts 396 cells
(``make eco-count``). Its own timing report reads the budget's P4 path at
-10.3 ps on the router's extraction, where sign-off read the layout of R7
without a miss; sizing on extracted wires did not mend it, and buffers cost
30 to 50 cells. It has not been signed off: that is the next run.

On the ECO's routed netlist the cycle-exact comparison passed 16 of its 18
runs, and the longest budget run (budget_bind, ten cases) hit the
comparison's half-hour limit of a simulation, which counts as a failure.
The limit for the ECO netlist is now an hour and a half
(``ECO_NETLIST_TIMEOUT``). The driver ended ``MAKE SIGNOFF FAIL: 3 of 27
steps failed (eco:eco-signoff-run, eco:eco-check-floorplan,
eco:eco-trace-compare-netlist)``.

Not run on the ECO revision: ``--release``, and the views of the mended
layout.


R10: make signoff from a clean checkout of the current flow, both revisions
===========================================================================

What was run
------------

``make signoff CPUS=0-11 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--keep-going``
in a fresh clone of commit 87bcd9c with an empty build folder, from 10:37
to 14:33. Nothing was pulled into the clone during the run. The commit
holds the ECO stage of R9 (new registers within 10 um of their clock
neighbour, SLVT twins at late paths' starts) and the bench with case
``upper``; since R9 only the picture scripts changed (their view setup
moved into ``flow/flowlib.py``; both pictures came out byte for byte the
same).

Both layouts came out as before: the base DEF is identical to that of the
working build (runs R8 and R9), and the ECO DEF is identical to R9's (400
cells: 396 added, the same four base flops made SLVT, 0 moved).

Wall time of each part
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - flow (synthesis to GDS, base), views
     - 388, 79
     - PASS
   * - whole sign-off, base
     - 3,025
     - SIGNOFF PASS, 30 checks (record included)
   * - clock-check, scan-shift, gate, check-floorplan, xcheck, equiv
     - 24, 14, 21, 14, 0, 147
     - PASS
   * - trace-compare, trace-compare-routed, pick-bound
     - 17, 1,438, 17
     - PASS
   * - eco-src, eco-synth, eco-layout, eco-count, eco-gds, eco-design, eco-views
     - 1, 27, 83, 7, 28, 1, 103
     - PASS (400 cells)
   * - whole sign-off, ECO
     - 3,880
     - SIGNOFF OPEN: 29 passed, rtl open (listed)
   * - eco-clock-check, eco-scan-shift, eco-xcheck, eco-equiv, eco-trace-compare, eco-pick-bound
     - 23, 17, 1, 116, 13, 13
     - PASS
   * - eco-check-floorplan
     - 19
     - FAIL (chain lengths, listed)
   * - eco-trace-compare-netlist
     - 4,370
     - PASS: 18 of 18 runs cycle-exact on the routed netlist

The base revision
-----------------

Signed off a fourth time, figure for figure as in R5, R7 and R8
(``R10_signoff_base.txt``): SIGNOFF PASS with 30 checks, setup +36.069 ps
at SS, hold +5.603 ps at FF, IR 2.354% (VSS), 186.98 mW, 118,594 cells
after synthesis. Every own check passed: clock check, scan shift through
all 32 chains, floor plan, gate, four-state check, equivalence
(EQUIVALENT), the cycle-exact comparison of the RTL and of the routed
netlist (12 of 12 runs each), and the pick bound.

The ECO revision
----------------

The whole sign-off ended SIGNOFF OPEN (``R10_signoff_eco.txt``): 29 checks
passed and the one left, rtl, failed on the item listed in
``signoff/pending``. The figures are R9's: setup +35.9 ps at SS (the
budget's own path), hold +5.6 ps at FF, eco_cells 400 (at most 400),
frozen 5 of 5, clocks 16 of 16, IR 2.35%, 187.1 mW, DRC and LVS clean.
Mutants now catch 28 of 30 (93.3%; 27 in R9's whole run), with case
``upper`` catching the survivor of R7 and R8; coverage 99.7% of lines and
99.5% of branches.

.. code-block:: text

   OPEN   rtl   fail registers: 64 of 33692 registers' next states differ from the RTL: u_quantizer.x_i[0][0], ...
                fail macros: 588 of 2816 macro inputs differ from the RTL: u_energy.g_point[3].u_store.u_macro/wd_in[0], ...
                note: 1808 registers of the RTL have no partner: u_quantizer.term_qi[1][94], ...
                note: 1792 registers of the final netlist have no partner: u_energy.column[0][0][0], ...

This is the fourth failure on this layout (R9's whole run, R9's --only
run, a probe below, and this run), always with the same counts. The check
wrote the registers' names from two readings of the RTL in its folder on
the failing runs (``read_slang-written`` and ``read_slang-optimised``) and
from one on the passing runs (R8: ``read_slang-written`` alone). The
unpaired registers look like the same flops named two ways: the layout
holds ``u_energy.column[0][0][0]`` and ``u_quantizer.term_qi[0][0][0]``
with three indexes, as the synthesized netlist names them, and R8's
passing run paired every one of them; on the failing runs the RTL side
names them with two (``u_quantizer.term_qi[1][94]``). Sign-off's equiv check, which fails on any undecided
point, proved this layout's netlist equal to the synthesized patched RTL,
register by register, in this run as in R8, where the rtl check then
passed on R8's layout; the same synthesized netlist stands between both
layouts and the RTL. The item stays listed as a fault of the check.

Probe before the run: the same check alone on R9's layout with a copy of
the configuration whose ``patience`` was 6 instead of 3 (``signoff run
... --only lock,design,rtl``, cores 12 to 14, not committed) failed the
same way in 2,457 s, so a longer time-out does not change it.

Own checks on the ECO layout: clock check (PASS), scan shift through every
chain with the new flops (PASS), four-state check (PASS), equivalence with
the synthesized patched RTL (EQUIVALENT), the cycle-exact comparison of the
patched RTL (18 of 18 runs) and the pick bound over every run, budget runs
included; ``eco-check-floorplan`` failed only on the chain lengths (1,127
to 1,145 flops), the listed item. On this layout's own routed
netlist the cycle-exact comparison passed all 18 runs (4,370 s), which R9
had left to the proof against R8's netlist, and the pick bound held on
those traces too (6 cycles over 32,861 picks and 1,324 subset starts).

Balancing the chains without cells, an analysis only (not run as a
layout): ``python3 flow/chain_crossovers.py build/eco/csi_engine/scan``
on this run's ECO chains counts, for each pair of neighbouring chains, the
points where they could swap tails with both new links at most 5 um long.
Between chains 3 and 29 most pairs offer hundreds to thousands of such
points (e.g. 12|13: 793, 311 of them with each new link under one clock
gate; 15|16: 1,240 and 865), but the boundaries 0|1, 1|2, 9|10, 19|20 and
29|30 offer none, and 0|1, 1|2 and 9|10 none within 15 um either (19|20
and 29|30 do). So swapping tails could spread the 56 new clk_core flops
only over chains 10 to 30, and then only with links of up to 15 um, to
about 1,130 or 1,131 flops there against 1,127 and 1,128 in the west: not
within one flop. Each new link would also need its hold timing, with no
cell left under the limit for a repair.
It stays listed.

Correction (run R11): this analysis paired each chain with the chains
numbered one below and one above it, but the chains lie in upright stripes
whose numbers do not follow their order from west to east (9 8 7 6 5 4 3
30 2 29 28 ... 21 20 1 19 18 ... 11 10 0). Chains 0 and 1, 1 and 2, 9 and
10, 19 and 20, and 29 and 30 are not neighbours, so the five boundaries
without crossover points are not boundaries at all. Paired by stripes, every
neighbouring pair offers hundreds of points with both new links under one
clock gate and within 5 um, and run R11 balances the chains so
(``flow/chain_balance.py``, which replaces ``flow/chain_crossovers.py``).

The driver ended ``MAKE SIGNOFF FAIL: 2 of 28 steps failed (eco:eco-signoff-run,
eco:eco-check-floorplan)``.

Release 1.0
-----------

``signoff run signoff/csi_engine.toml --release --out
build/signoff/release_base -j 7`` in the same clone and build, from 13:25
to 14:42, on cores 8 to 14 beside the ECO's netlist comparison (the only
whole sign-off running then): SIGNOFF PASS, 30 checks passed, the same
figures (``R10_release_base.txt``). At a release the mutants and coverage
count the design's own bench alone: mutants 93.3%, control 90%, survivors
3, 20, 99 and 108 as before.

``signoff run signoff/csi_engine_eco.toml --release --out
build/signoff/release_eco -j 14`` in the same clone, from 14:43 to 15:41,
after the base's release had ended: SIGNOFF FAIL, 29 checks passed and rtl
failed with the same counts as in the whole run (64 registers, 588 macro
inputs, 1,808 and 1,792 unpaired registers); at a release a listed item
counts as a failure (``R10_release_eco.txt``). By the design's own bench
alone, which binds at a release, coverage read 99.6% of lines and 99.3% of
branches and mutants 93.3% (control 90%); every other figure is the whole
run's. Release 1.0 of the ECO revision is therefore not given.

R19: whole sign-off of both revisions of the 1,200 MHz grade, figures recorded
==============================================================================

What was run
------------

On the layouts of run R18 (commit 929ec51's flow), on 2026-12-26:

* ``make signoff-run GRADE=1200 SIGNOFF_RUN_FLAGS=--record`` (CPUS=0-9, 10
  jobs), 11:50 to 12:50: the base revision's whole sign-off, with its
  figures written to ``runs/signoff.csv`` for the first time. Sign-off
  refuses ``--record`` together with ``--release`` ("CI and releases compare
  figures with the record; write it in a run of your own"), so these runs
  are at the ordinary bars.
* ``make eco-signoff-run GRADE=1200 SIGNOFF_RUN_FLAGS=--record`` (CPUS=0-9,
  10 jobs), 12:53 to 14:10: the ECO revision's.
* Beside them on cores 10 to 14 (5 threads, 5 simulations at a time), the
  project's own checks of both layouts, each a make target with
  ``GRADE=1200``: views, clock-check, scan-shift, gate, check-floorplan,
  equiv, pick-bound, trace-compare-routed (11:51 to 12:36), and eco-gate,
  eco-gds, eco-picture, eco-design, eco-views, eco-target-slack,
  eco-clock-check, eco-scan-shift, eco-check-floorplan, eco-xcheck,
  eco-equiv, eco-trace-compare, eco-pick-bound and
  eco-trace-compare-netlist (12:37 to 14:29). ``make xcheck
  GRADE=1200`` and ``make trace-compare GRADE=1200`` ran before, at 11:34
  and 10:21.

The layouts' DEFs have the sums 91f38bb6cb4825456998a5bf9f4aa274 (base)
and c4263c60a5e86f7188b8f27ffbbf8de9 (ECO), against which a rebuild can be
compared.

CI from a fresh clone of commit d132689 (``bash .ci/run`` with an empty
HOME on cores 2 to 9, beside the partial sign-off below on the other
cores) ended 39 passed, 0 failed in 6,491 s, 14:04 to 15:52. It rebuilt the
1,200 MHz base and ECO layouts with the same DEF sums as R18's, and both 1,120 MHz layouts
with release 1.0's.

The 1,120 MHz grade's constraints now take the period from a variable
whose default is 892.857 ps. Sign-off's timing and constraint checks alone
on the rebuilt 1,120 MHz base (``signoff run signoff/csi_engine.toml --only
lock,design,slack,exceptions,constrained,sdc``, 14:40 to 15:20, SIGNOFF
PARTIAL with those 6 passed) gave release 1.0's recorded figures exactly:
setup +36.069 ps, hold +5.603 ps, 147,200 timed endpoints, 12 exceptions
over 892 endpoints, set_max_delay 0.892857 ns. The 1,120 MHz grade's whole
sign-off was not run again.

This is not ``make release``: the grade's release run, from a clean
checkout with both whole sign-off runs at the release bars, is still to
be made.

The base revision
-----------------

SIGNOFF PASS with 30 checks passed; antenna, rebuilt, levels and record
not applicable (record: 14 figures written, not compared).
``R19_signoff_base.txt`` is the excerpt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup, func, SS / TT / FF
     - +16.65 / +137.6 / +188.0 ps (``u_quantizer.product_ii[1][26]`` at SS)
   * - hold, func and shift, SS / TT / FF
     - +23.0 / +13.4 / +4.1 ps (at FF ``stage_data[75]`` into a raw
       buffer's ``wd_in[75]``)
   * - setup, shift, SS
     - +551.1 ps, the status crossing under its one-period set_max_delay
   * - ``rpt_`` outputs, setup at SS and hold at FF
     - +186.8 and +49.9 ps
   * - frozen against the 1,120 MHz base DEF
     - pins, pin order and outline: 0 changes each
   * - IR drop
     - VSS 2.53%, VDD 1.28% (macros at 3.22 and 2.15 mW)
   * - clocks
     - slew 30.3 ps at TT; port skew 10.2 ps (clk_core, SS)
   * - power, workload at TT
     - 201.7 mW (136.7 mW of it the macros)
   * - bench
     - 12 runs at 832 ps, 2,264 core cycles a report
   * - set_max_delay
     - 833.333 ps on the crossings and reset inputs (``max_delays_ns``)
   * - RTL comparison, equivalence, gate simulation, DRC, LVS
     - pass

Own checks of the base: ``VIEWS PASS`` (12 files, csi_engine_1200.*),
``CLOCKS PASS`` (clk_core skew 51.4 ps and insertion 396.9 ps at SS, against
83 and 416 ps), ``SCAN PASS``, ``GATE PASS`` (SLVT 12.0%), check-floorplan
(every item; chains of 1,127 to 1,128 flops), equivalence of the routed
netlist with the RTL (EQUIVALENT), the pick bound (6 over 15,262 picks) and
the routed netlist cycle-exact with the grade's baselines in 12 of 12 runs.

The ECO revision
----------------

SIGNOFF PASS with 29 checks passed; antenna, rebuilt, levels, faults (none
listed for the ECO revision, as in release 1.0) and record not applicable
(15 figures written). ``R19_signoff_eco.txt`` is the excerpt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup, func, SS / TT / FF
     - +15.1 / +137.6 / +188.2 ps (``u_pursuit.pick_gain[1]`` to
       ``u_pursuit.score[23]`` at SS, in P6)
   * - hold, func and shift, SS / TT / FF
     - +23.0 / +13.4 / +4.5 ps
   * - setup, shift, SS
     - +495.4 ps, the settings crossing (``commit_data[170]`` to
       ``active[170]``) under its one-period set_max_delay
   * - outputs, setup at SS and hold at FF
     - +172.5 ps (``est_tready``) and +50.2 ps (``rpt_tdata[15]``)
   * - frozen against the grade's base DEF
     - pins, pin order, outline and clock tree: 0 changes each; every name
       that frozen.except lists matches a change
   * - goals
     - eco_cells 400 (at most 400); 2,264 core cycles a report (at most
       2,560); die 76,423 um2
   * - RTL comparison
     - 100 of 100 outputs, 33,384 of 35,484 registers' next states and 2,742
       of 2,816 macro inputs proved; no difference in 64 random runs of
       20,000 cycles
   * - IR drop, power
     - VSS 2.53%, VDD 1.28%; 201.8 mW
   * - clocks
     - slew 30.3 ps at TT; port skew 13.0 ps
   * - bench
     - 18 runs (the six budget runs among them) at 832 ps
   * - equivalence with the patched RTL's synthesis, gate simulation, DRC,
       LVS, routing
     - pass

Own checks of the ECO layout: ``GATE PASS`` (SLVT 12.1% of 132,897),
``VIEWS PASS``, ``CLOCKS PASS`` (clk_core skew 51.6 ps and insertion
397.8 ps at SS), ``SCAN PASS``, check-floorplan (chains of 1,129 to 1,130
flops, clk_ctrl 469), ``XCHECK PASS`` on the patched RTL at 833.333 ps with
77-cycle resets, equivalence of the routed netlist with the patched RTL's
synthesis (EQUIVALENT), the RTL cycle-exact with the grade's baselines in 18
of 18 runs and the pick bound over them (6 over 32,859 picks).
The ECO's routed netlist is cycle-exact with the grade's baselines in 18 of
18 runs (``eco-trace-compare-netlist``, 13:03 to 14:29 at 5 simulations at a
time), and the pick bound holds over them.

What R19 shows
--------------

Both revisions of the 1,200 MHz grade pass every check of sign-off at
833.333 ps on release 1.0's RTL, outline, pins and macros. The margins are
thinner than release 1.0's: setup +16.65 and +15.1 ps against +36.1 ps,
hold at FF +4.1 and +4.5 ps against +5.6 ps, and the ECO uses all 400 of
its cells.

R21: the RTL comparison's arrays, and all four layouts again
=============================================================

What was run
------------

On 2026-12-27, in the working build folder, on the RTL of commit 596669f:

* ``make trace-compare`` on the new RTL (12 of 12 runs cycle-exact), then
  ``make flow`` (CPUS=0-7, THREADS=8) and ``make flow GRADE=1200``
  (CPUS=7-14, THREADS=8) side by side, 08:05 to 08:17, and ``make
  eco-layout eco-count`` for both grades (CPUS=10-14, THREADS=8), 08:17 to
  08:34.
* The whole sign-off of the first 1,120 MHz base with ``--record``
  (``make signoff-run``, CPUS=0-9, 10 jobs, 08:17 to 09:06).
* The 1,120 MHz grade's route stage again with hold repaired to 8 ps on
  the extracted wires (commit 6df0012, 09:27 to 09:36), its ECO (09:37 to
  09:43) and the base's whole sign-off (10:24 to 11:13); the change was
  reverted (commit 9e37946) and the route stage run again (11:15 to 11:25),
  which wrote the first layout's DEF again, byte for byte.
* The whole sign-off of the 1,200 MHz base (09:27 to 10:19) and of the
  1,200 MHz ECO (11:14 to 12:13) with ``--record``.
* The 1,120 MHz ECO again on the restored base (``make eco-layout
  eco-count``, 11:25 to 11:33) and its whole sign-off with
  ``--record`` (12:13 to 13:15).
* The whole sign-off of the restored 1,120 MHz base again with
  ``--record`` (13:15 to 14:01), since the run of the 8 ps layout had
  written its figures over the base's in ``runs/signoff.csv``. It ended
  SIGNOFF PASS with 29 checks and the same figures as the first run
  (setup +24.9 ps, hold +3.2 ps, 187.5 mW), which ``runs/signoff.csv`` now
  holds; ``R21_signoff_base.txt`` is its excerpt.
* Beside them, on cores 10 to 14, the project's own checks of each layout
  (the make targets of ``make signoff`` and its ECO part), listed below.

Layout DEF sums, which ``signoff/csi_engine_defs.md5`` and
``signoff/csi_engine_1200_defs.md5`` now hold for ``make layout-defs``:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF md5
   * - 1,120 MHz base
     - 1df2110dde161bffa5da0780e8ded20a
   * - 1,120 MHz ECO
     - 2808af328efd32b90ad2c6f0f4d18e9a
   * - 1,200 MHz base
     - a002508ec1a8e4b81fee0076600bfca3
   * - 1,200 MHz ECO
     - 3db2e10ea33c01064dcd5589f6e25a0e
   * - 1,120 MHz base with hold repaired to 8 ps (not kept)
     - a4c641374165a4add208f2130c9fcefa

What changed, and why
---------------------

Sign-off's RTL comparison had failed on both bases and the 1,200 MHz ECO of
R20, and on the layouts of R4, R7, R9 and R10, always with the same counts:
1,808 registers of the RTL and 1,792 of the netlist without a partner, and
the 64 registers of ``u_quantizer.x_i[0]`` and 588 energy store inputs read
as different. The registers without a partner were the arrays with two
unpacked dimensions, ``u_energy.column`` (``[BASES][ROWS]``) and the
quantizer's ``term_ii``, ``term_iq``, ``term_qi`` and ``term_qq``
(``[2][4]``): where the check's first SAT passes left registers undecided,
it read the RTL a second time (``read_slang-optimised``), and that reading
named these arrays with two indexes (``u_quantizer.term_qi[1][94]``) where
the netlist has three (``u_quantizer.term_qi[0][0][0]``). Registers of one
unpacked dimension, such as ``x_i``, paired in every reading. Commit 596669f
gives the five arrays one unpacked dimension (entry ``ROWS*b + j`` and
``4*l + r``); the registers and the logic are the same, and the RTL's
traces stayed cycle-exact with the baselines (12 of 12). The synthesized
netlist now names them ``u_energy.column[0][0]`` and
``u_quantizer.term_ii[0][0]``.

With that RTL the RTL comparison passed on every layout of this run, 7 of
7 items each, with no second reading of the RTL in its folder:

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers proved
     - Macro inputs proved
     - Compare points on random cycles
     - Random runs
     - Time
   * - 1,120 MHz base
     - 33,289 of 35,404
     - 2,737 of 2,816
     - 2,194 of 109,128
     - 0 differences
     - 2,648 s
   * - 1,120 MHz ECO
     - 33,374 of 35,484
     - 2,739 of 2,816
     - 2,187 of 109,368
     - 0 differences
     - 2,896 s
   * - 1,200 MHz base
     - 33,295 of 35,404
     - 2,738 of 2,816
     - 2,187 of 109,128
     - 0 differences
     - 2,380 s
   * - 1,200 MHz ECO
     - 33,372 of 35,484
     - 2,738 of 2,816
     - 2,190 of 109,368
     - 0 differences
     - 2,598 s

The first 1,120 MHz base passed its whole sign-off with hold at +3.2 ps at
FF (``u_ingest.stage_data[106]`` into raw buffer 1's ``wd_in[106]``). Hold
paths inside a block have read 4 to 6 ps worse in flat timing at a top, so
the route stage's hold repair on extracted wires, which only the 1,200 MHz
grade used, was set to 8 ps for the 1,120 MHz grade as well (commit
6df0012). It added 858 hold buffers (the route stage then read +10.8 ps,
setup unchanged at +16.3 ps), and sign-off read hold at +9.8 ps, but
failed ``electrical``: one of the new buffers, ``hold13334``
(HB1xp67), drives ``wd_in[53]`` of raw buffers 0 and 1 at 333 ps against
the 320 ps limit at SS, since the stage adds these buffers after its last
slew repair (``R21_signoff_base_hold8.txt``). The flow's own report
listed the pin (335 ps), but the CI gate did not read that list. The
change was reverted (commit 9e37946), so the 1,120 MHz base is the first
layout of this run, whose sign-off passed; the gate now fails any pin over
a slew, capacitance or fanout limit (commit 77d8338), and rejects the
8 ps ECO layout, which it had passed. A repair that keeps the slew limit
(``repair_design`` after the hold buffers) is not yet laid out, so the
hold margins stay below the 6 ps that the integration notes ask for (+3.2
and +4.0 ps in the bases).

The layouts
-----------

The flow's figures (``make gate``, ``make eco-gate``, ``make eco-count``;
timing by the router's STA on the extracted wires, setup at SS and hold at
FF):

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells, SLVT
     - Setup, hold
     - Router violations (last report); pins over a limit
     - ECO cells
   * - 1,120 MHz base
     - 130,552, 9.7%
     - +16.3, +5.1 ps
     - 0 (``6_route.drc``); 0
     - not applicable
   * - 1,120 MHz ECO
     - 130,939, 9.7%
     - +16.3, +5.4 ps
     - 0 (``9_eco.drc``); 0
     - 387 added, 0 resized, 0 moved (8 spare gates used)
   * - 1,200 MHz base
     - 134,941, 13.1%
     - +11.4, +6.4 ps
     - 0 (``6_route.drc``); 0
     - not applicable
   * - 1,200 MHz ECO
     - 135,329, 13.2%
     - +11.4, +6.8 ps
     - 0 (``9_eco.drc``); 0
     - 388 added, 0 resized, 0 moved (8 spare gates used)
   * - 1,120 MHz base with hold repaired to 8 ps (not kept)
     - 131,410, 9.6%
     - +16.3, +10.8 ps
     - 0 (``6_route_hold.drc``); 1 (``hold13334/Y``, 335 ps)
     - not applicable

At 1,200 MHz the route stage read hold at +6.4 ps, above its 5 ps margin,
and added no hold buffers. Every router log of the layouts also has
``DRT-9916``: 29 violations among cells or at supplies, fill and blockages
that the router does not count; sign-off's DRC deck judges the GDS.

Synthesis maps 119,437 cells at 1,120 MHz (119,535 in R20) and 124,189
at 1,200 MHz (120,070 in R20); sign-off's size check counts 123,970 of at
most 240,000 at 1,200 MHz. The clock tree of the 1,120 MHz base reaches
its registers later than in R20: 349.4 to 405.2 ps at SS by the clock
check (310.7 to 360.2 ps in R20), within the 450 ps budget, with 55.8 ps of
skew (49.5 ps).

Sign-off
--------

Each layout's whole sign-off, with its figures recorded in
``runs/signoff.csv`` (``--record``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Setup, func, SS
     - Hold, func, SS / TT / FF
     - IR drop, power at TT
     - Clock slew at TT
   * - 1,120 MHz base
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, record (``R21_signoff_base.txt``)
     - +24.9 ps
     - +25.0 / +14.8 / +3.2 ps; shift +25.0 / +14.8 / +3.2 ps
     - 2.35% (VSS), 1.18% (VDD), 187.5 mW
     - 28.8 ps
   * - 1,120 MHz ECO
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record (``R21_signoff_eco.txt``)
     - +24.9 ps
     - +25.1 / +14.9 / +3.6 ps; shift +25.1 / +14.9 / +3.6 ps
     - 2.35% (VSS), 1.18% (VDD), 187.6 mW
     - 32.5 ps
   * - 1,200 MHz base
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, record (``R21_signoff_base_1200.txt``)
     - +19.4 ps
     - +20.9 / +11.3 / +4.0 ps; shift +20.9 / +11.3 / +4.0 ps
     - 2.53% (VSS), 1.27% (VDD), 202.2 mW
     - 27.4 ps
   * - 1,200 MHz ECO
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record (``R21_signoff_eco_1200.txt``)
     - +19.4 ps
     - +20.9 / +11.3 / +4.3 ps; shift +20.9 / +11.3 / +4.3 ps
     - 2.53% (VSS), 1.27% (VDD), 202.3 mW
     - 28.1 ps

The hold-repaired 1,120 MHz base (not kept) ended SIGNOFF FAIL, 28 passed,
failed: electrical, with setup +24.9 ps and hold +9.8 ps at FF
(``R21_signoff_base_hold8.txt``).

Sign-off's mutant survivors are numbered 4, 21, 99 and 109 in the base
draw; 21 is R20's 20 (``pipeline_busy`` stuck at 0 in the quantizer's gate
enable), one line lower after the quantizer's edit.

Own checks
----------

On every layout, as make signoff runs them (logs in the run's build
folder): ``VIEWS PASS`` (12 files each), ``CLOCKS PASS``, ``SCAN PASS``
(all 32 chains shift), ``GATE PASS`` (0 pins over a limit in both modes),
check-floorplan (every item passed), equivalence of the routed netlist
(EQUIVALENT: bases with the RTL, ECOs with the synthesized patched RTL),
``XCHECK PASS`` and ``RESET CHECK PASS`` on the RTL of both revisions at
both periods, the pick bound of 6 cycles (15,262 picks, 32,861 and 32,859
with the budget runs), and the cycle-exact comparison of the RTL and of the
routed netlists against each grade's baselines: 12 of 12 runs for the
bases, 18 of 18 for the ECOs (the 1,120 MHz ECO's routed netlist 12:10 to 13:22). ``make mutant-tests`` and
``make mutant-proofs`` met every expectation on the new RTL, ``make
grade-frozen GRADE=1200`` passed 3 of 3 items, and ``gate-selftest`` and
``eco-gate-selftest`` rejected all 8 bad copies of each layout's reports at
both grades.

The 1,120 MHz base's checks of the layout (equivalence, scan shift, clock
check, check-floorplan and the routed netlist's cycle-exact comparison) ran
on the first layout, 08:34 to 09:26, whose DEF the restored layout repeats;
its views, target-slack, loop-slack and gate ran again on the restored
layout (11:33 to 11:51) and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - 1,120 MHz base
     - 1,120 MHz ECO
     - 1,200 MHz base
     - 1,200 MHz ECO
   * - clock-check, clk_core at SS: skew, insertion
     - 55.8, 405.2 ps
     - 56.5, 406.3 ps
     - 43.5, 376.5 ps
     - 43.4, 377.2 ps
   * - check-floorplan, scan chains
     - 1,127 to 1,128 flops, clk_ctrl 453
     - 1,129 to 1,130, 469
     - 1,127 to 1,128, 453
     - 1,129 to 1,130, 469

All 351 pins of the four layouts are at the places and on the layers of
``flow/pins_release_1.0.tsv`` (read back by ``scripts/pin_places.py``).

What was not run
----------------

``make signoff`` and ``make release`` were not run as a whole: their steps
ran one by one as listed, with the sign-off runs at the ordinary bars and
``--record``. CI was not run from a fresh clone of this commit.

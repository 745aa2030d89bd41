R20: all four layouts again, with est_tready held low by the core reset synchronizer
====================================================================================

What was run
------------

On 2026-12-27, in the working build folder, from an empty ``build/``:

* ``make flow`` (CPUS=0-7, THREADS=8) and ``make flow GRADE=1200``
  (CPUS=7-14, THREADS=8) side by side, 00:37 to 00:49, on the RTL of commit
  d645996 (est_tready held low by the synchronizer's output) and both grades'
  pins placed from ``flow/pins_release_1.0.tsv``.
* The 1,200 MHz base's route stage again from its clock tree stage
  (00:51 to 00:59), after the hold check on extracted wires was found to
  read other parasitics than the report stage (below); the 1,120 MHz base's
  route stage ran again from the same change and wrote the same DEF.
* ``make eco-layout eco-count`` for both grades (THREADS=8), 00:59 to 01:06.
  The first ECO stage stopped at the delta's map (``no instance
  u_ingest.est_tready$_DFF_P_``); the delta now takes its capture enable
  from ``tready_q`` and the synchronizer's second stage.
* The whole sign-off of each layout with ``--record``, one at a time:
  1,120 MHz base ``make signoff-run`` (CPUS=0-7, 8 jobs, 01:07 to 02:08),
  1,120 MHz ECO ``make eco-signoff-run`` (CPUS=0-9, 10 jobs, 02:15 to
  03:08), 1,200 MHz base ``make signoff-run GRADE=1200`` (CPUS=0-9, 10
  jobs, 03:13 to 04:24) and 1,200 MHz ECO ``make eco-signoff-run
  GRADE=1200`` (CPUS=0-9, 10 jobs, 04:24 to 05:37).
* Beside them, on the other cores, the project's own checks of each
  layout (the make targets of ``make signoff`` and its ECO part), listed
  below with their results.

Layout DEF sums, which ``signoff/csi_engine_defs.md5`` and
``signoff/csi_engine_1200_defs.md5`` hold for ``make layout-defs``:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF md5
   * - 1,120 MHz base
     - be00fd55c58af33607613eed7e33fa87
   * - 1,120 MHz ECO
     - a5f27795e5c5315330ee13216b7ec0f0
   * - 1,200 MHz base
     - 96b0720d082006b60e14b8752bf164be
   * - 1,200 MHz ECO
     - 6fb9d2f74cc292bdc9ba3bbc009fdc32

What changed
------------

The RTL change (commit d645996) ANDs the est_tready flop with the core
reset synchronizer's last stage. Synthesis gives 119,535 cells at
1,120 MHz (118,594 in release 1.0) and 120,070 at 1,200 MHz (120,981 in
R19); the ECO's delta takes its capture enable from the flop and the
synchronizer, as the patched RTL does.

Both grades now place every pin from release 1.0's base layout. Read back
from the four routed DEFs by ``scripts/pin_places.py``, all 351 pins are at
the places and on the layers of ``flow/pins_release_1.0.tsv``.

The route stage's hold check on extracted wires (``EXTRACTED_HOLD_MARGIN``,
1,200 MHz only) used the extraction's own annotation. On the first
1,200 MHz base it read +8.1 ps against its 5 ps margin and added nothing,
while the report stage, which reads the written SPEF for both corners,
found +0.4 ps at FF (``u_ingest.stage_data[77]`` into a raw buffer's
``wd_in[77]``). With the file read back the check reads +0.4 ps, adds 219
hold buffers, routes again (``6_route_hold.drc``, 0 violations) and ends at
+8.7 ps:

.. code-block:: text

   hold on extracted wires: 0.4 ps against a margin of 5 ps
   [INFO RSZ-0032] Inserted 219 hold buffers.
   hold on extracted wires after the hold buffers: 8.7 ps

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
     - Router violations (last report)
     - ECO cells
   * - 1,120 MHz base
     - 130,344, 11.6%
     - +19.7, +8.9 ps
     - 0 (``6_route.drc``)
     - not applicable
   * - 1,120 MHz ECO
     - 130,728, 11.7%
     - +19.7, +8.9 ps
     - 0 (``9_eco.drc``)
     - 384 added, 0 resized, 0 moved (10 spare gates used)
   * - 1,200 MHz base
     - 132,764, 12.3%
     - +13.9, +8.7 ps
     - 0 (``6_route_hold.drc``)
     - not applicable
   * - 1,200 MHz ECO
     - 133,160, 12.3%
     - +2.0, +8.7 ps
     - 0 (``9_eco.drc``)
     - 396 added, 0 resized, 0 moved (6 spare gates used)

Every router log of the four layouts also has ``DRT-9916``: 29 violations
among cells or at supplies, fill and blockages that the router does not
count; sign-off's DRC deck judges the GDS.

The 1,200 MHz ECO's worst setup on the router's STA is +2.0 ps, from
``u_core_reset.stage2`` to the enable of a pursuit point's clock gate: the
ECO's capture enable loads the synchronizer's output, which now also drives
est_tready (+6.2 ps on that output in the ECO layout, +95.5 ps in the
base). Sign-off's timing on the same layout reads +10.7 ps setup and
+6.6 ps hold (``signoff run signoff/csi_engine_1200_eco.toml --only slack``,
01:55 to 02:14, before its whole run).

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
     - SIGNOFF FAIL, 28 passed, failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record (``R20_signoff_base.txt``)
     - +29.4 ps
     - +27.0 / +15.4 / +6.9 ps; shift +27.0 / +15.4 / +6.9 ps
     - 2.38% (VSS), 1.19% (VDD), 187.7 mW
     - 27.4 ps
   * - 1,120 MHz ECO
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record (``R20_signoff_eco.txt``)
     - +29.4 ps
     - +27.0 / +15.4 / +6.9 ps; shift +27.0 / +15.4 / +6.9 ps
     - 2.38% (VSS), 1.19% (VDD), 187.8 mW
     - 27.4 ps
   * - 1,200 MHz base
     - SIGNOFF FAIL, 29 passed, failed: rtl; not applicable: antenna, rebuilt, levels, record (``R20_signoff_base_1200.txt``)
     - +23.9 ps
     - +23.6 / +14.7 / +8.5 ps; shift +23.6 / +14.7 / +6.7 ps
     - 2.54% (VSS), 1.28% (VDD), 201.7 mW
     - 34.6 ps
   * - 1,200 MHz ECO
     - SIGNOFF FAIL, 28 passed, failed: rtl; not applicable: antenna, rebuilt, levels, faults, record (``R20_signoff_eco_1200.txt``)
     - +10.7 ps
     - +23.6 / +14.9 / +8.5 ps; shift +23.6 / +14.9 / +6.6 ps
     - 2.54% (VSS), 1.28% (VDD), 201.9 mW
     - 34.6 ps


Both bases and the 1,200 MHz ECO failed the RTL comparison alone, with the
same counts and names as on the layouts of runs R4, R7, R9 and R10 (33,692
registers in the ECO):

.. code-block:: text

   FAIL  rtl   fail registers: 64 of 33612 registers' next states differ from the RTL: u_quantizer.x_i[0][0], ...
               fail macros: 588 of 2816 macro inputs differ from the RTL: u_energy.g_point[3].u_store.u_macro/wd_in[0], ...
               note: 1808 registers of the RTL have no partner: u_quantizer.term_qi[1][94], ...
               note: 1792 registers of the final netlist have no partner: u_energy.column[0][0][0], ...

The check's folder again holds a second reading of the RTL
(``read_slang-optimised``, ``synth -run coarse:fine`` and ``memory_map``),
made after 1,267 (1,120 MHz) and 1,273 (1,200 MHz) registers were left
undecided by its first SAT passes
(ABC with a conflict limit of 100), and its names of u_energy.column and
u_quantizer's term arrays are the ones that pair with nothing. On all three
sign-off's equiv check passed (on the bases 35,404 registers and 2,816
macro inputs proved equal to the synthesized netlist), ``make equiv`` and
``make eco-equiv`` proved the routed netlists EQUIVALENT, and the routed
netlists were cycle-exact in all 12 (bases) and 18 (ECO) runs. The three
items are listed in ``signoff/pending`` with a reason that starts with
``tool:``; no run with the rows listed was made, so none of the three
layouts has a verdict of SIGNOFF OPEN on record either. The
1,120 MHz ECO's RTL comparison passed (7 of 7 items, 2,180 of 109,368
compare points resting on random cycles). Sign-off's mutant survivors are
the same mutants as before, numbered 4, 20, 99 and 109 in the base draw and
4, 20, 98 and 108 in the ECO's.

The ECO's frozen check lists the 80 new registers by name and passed all
five items on both ECO layouts (``clock_tree: frozen.except allows 80
changes``); the 1,200 MHz base's frozen check against the 1,120 MHz base
found no change of pin, pin order or outline.

Own checks
----------

On every layout, as make signoff runs them (logs in the run's build
folder): ``VIEWS PASS`` (12 files each), ``CLOCKS PASS``, ``SCAN PASS``
(all 32 chains shift), ``GATE PASS``, equivalence of the routed netlist
(EQUIVALENT: bases with the RTL, ECOs with the synthesized patched RTL),
``XCHECK PASS`` and ``RESET CHECK PASS`` on the RTL of both revisions at
both periods, the pick bound of 6 cycles (15,262 picks, 32,861 and 32,859
with the budget runs), and the cycle-exact comparison of the RTL and of
the routed netlists: 12 of 12 runs for the bases, 18 of 18 for both ECOs (the 1,200 MHz ECO's netlist traces also hold the pick bound, 32,859 picks).

.. list-table::
   :header-rows: 1

   * - Check
     - 1,120 MHz base
     - 1,120 MHz ECO
     - 1,200 MHz base
     - 1,200 MHz ECO
   * - clock-check, clk_core at SS: skew, insertion
     - 49.5, 360.2 ps
     - 49.1, 360.5 ps
     - 59.7, 391.4 ps
     - 59.4, 391.4 ps
   * - check-floorplan, scan chains
     - 1,127 to 1,128 flops, clk_ctrl 453
     - 1,129 to 1,130, 469
     - 1,127 to 1,128, 453
     - 1,129 to 1,130, 469

check-floorplan first failed on the 1,200 MHz base, at chain 25 between
``u_projection.bank_addr_q[6]`` and ``bank_data_q[29]``: setup repair had
put a clock inverter (``rebuffer6259``, CKINVDCx20) and an INVx1 into that
scan link, and the check followed only cells named BUF, HB and INV. The
chain shifts (SCAN PASS), the check now follows CKINVDC cells (commit
e86e6bd), and it passes all 11 items there; its selftest cuts a chain and
rejects it.

The 1,120 MHz ECO's routed-netlist comparison first failed in
``test=budget_bind,seed=9`` with ``missing
tests/cases_eco/zero_one/sizes.hex``: ``make eco-reset-check``, run beside
it after the reset bench changed, rebuilt the patched source copy that the
comparison reads. Run again alone in that folder (03:41 to 04:55), it
passed all 18 runs.

After the layouts, CI's steps that do not build a layout were run one by
one in the working folder (05:46 to 06:01): ``early``, ``eco-count-selftest``,
``pick-bound-selftest``, ``model-test`` (46 passed), ``cases-check``,
``eco-bench`` at both grades, ``bench GRADE=1200``, ``mutant-tests`` and
``mutant-proofs`` passed, as did ``grade-frozen GRADE=1200`` (3 of 3). ``make mutant-tests`` first failed: its
ingest unit bench left the new ``rst_sync`` input unconnected, so
est_tready was unknown and its own run timed out with no point checked;
the bench now ties it to its reset (commit 2ada559), and every expectation
is met.

What was not run
----------------

``make signoff`` and ``make release`` were not run as a whole: their steps
ran one by one as listed, with the sign-off runs at the ordinary bars and
``--record``. CI was not run from a fresh clone of this commit.

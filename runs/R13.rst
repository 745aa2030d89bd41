R13: release 1.0, make release from a clean checkout
====================================================

What was run
------------

``make release CPUS=0-11 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--keep-going``
in a fresh clone of commit c073002 with an empty build folder, from 02:40
to 06:38 (3 h 58 min). ``make release`` runs the steps of ``make signoff`` and makes
both whole sign-off runs with ``--release`` (``build/release/csi_engine``
and ``build/release/csi_engine_eco``). The thread count is R10's and R12's
(8); the run had 12 cores, and cores 12 to 14 ran the reports and proofs
below beside it. Nothing was pulled into the clone during the run.

Besides ``make release`` itself, the commit brought the SLVT gate on the
ECO layout (``eco-gate``, a new step), the floor plan check on the routed
layout (its layer item had read the placement and now also counts unrouted
nets), CI's core sets from the cores it may use, and the rendering check of
every ``.rst`` file. Nothing in it changes the RTL, a flow stage or the ECO
patch.

Wall time of each part
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - flow (synthesis to GDS, base), views
     - 442, 129
     - PASS
   * - whole sign-off at the release bars, base
     - 3,616
     - SIGNOFF PASS, 30 checks
   * - clock-check, scan-shift, gate, check-floorplan, xcheck, equiv
     - 19, 13, 19, 21, 0, 129
     - PASS
   * - trace-compare, trace-compare-routed, pick-bound
     - 17, 1,295, 16
     - PASS
   * - eco-src, eco-synth, eco-layout, eco-count, eco-gate, eco-gds, eco-design, eco-views
     - 1, 27, 94, 7, 18, 31, 1, 97
     - PASS (397 cells, SLVT 11.2%)
   * - whole sign-off at the release bars, ECO
     - 3,629
     - SIGNOFF PASS, 30 checks
   * - eco-clock-check, eco-scan-shift, eco-check-floorplan, eco-xcheck, eco-equiv, eco-trace-compare, eco-pick-bound
     - 20, 12, 19, 1, 103, 9, 10
     - PASS
   * - eco-trace-compare-netlist
     - 4,455
     - PASS: 18 of 18 runs cycle-exact on the routed netlist

Verdicts
--------

.. code-block:: text

   base:   SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ECO:    SIGNOFF PASS csi_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   driver: MAKE RELEASE PASS: 29 steps passed

Both reports carry ``"release": true``. Excerpts are
``R13_release_base.txt`` and ``R13_release_eco.txt``.

Layouts
-------

Both layouts are the same as R12's. The DEFs are identical, with md5 sums
``46697ec59188288f24498b3fdd75c70d`` (base) and
``cfc30bdf7f5fb38f62ccab3185eaf777`` (ECO) as in R12. The GDS files have
other md5 sums but the same content. ``strmcmp`` between R13's and R12's
GDS reports no difference for either revision, and it reports the changed
shape when one coordinate of a copy is altered. The files have the same
size and the same records, and every byte that differs (2,360 in the base,
2,384 in the ECO) lies in the date fields of a library or cell header. The
hand-off views (Liberty for each mode and corner, LEF, SDC, netlist and
SPEF of both revisions) are the same files as R12's.

The base revision
-----------------

SIGNOFF PASS at the release bars, 30 checks, figure for figure as in R5 to
R12 (``R13_release_base.txt``): setup +36.069 ps at SS, hold +5.603 ps at
FF, 186.98 mW, IR 2.35% on VSS, RTL comparison 7 of 7. At a release the
coverage and mutant figures count the design's own bench alone: 99.5% of
lines, 99.1% of branches, mutants 93.3% (control 90%). Every own check
passed, with the floor plan check now on the routed DEF (11 of 11: no
signal net above M7, 140,277 of 140,277 nets of two or more pins routed).

The ECO revision
----------------

SIGNOFF PASS at the release bars, 30 checks (``R13_release_eco.txt``),
figure for figure as in R11 and R12. The RTL comparison passed 7 of 7
items in 3,344 s (33,385 of 35,484 next states and 2,742 of 2,816 macro
inputs proved, the rest on 64 random runs of 20,000 cycles with no
difference), so no item of the sign-off command's own had to be listed.
Setup +36.069 ps at SS on a base path, hold +5.574 ps at FF, clock slew at
TT 34.6 ps, frozen 5 of 5, goals (397 cells of at most 400, 2,264 cycles a
report), DRC, LVS, IR 2.35% on VSS, 187.08 mW. By the design's own bench
alone, coverage read 99.6% of lines and 99.3% of branches, and mutants
93.3% (control 90%, survivors 3, 20, 98 and 107).

Own checks on the ECO layout: SLVT share 11.2% of 129,980 cells (the new
``eco-gate``), clock check (clk_core 321.5 to 382.2 ps at SS, skew 60.7
ps), scan shift through every chain (1,129 or 1,130 flops, clk_ctrl 469),
the floor plan check on the routed DEF (11 of 11, 140,684 nets routed, none
above M7), the four-state check, equivalence with the synthesized patched RTL
(EQUIVALENT, 101 s), and the cycle-exact comparison of the patched RTL with
the pick bound over every run, budget runs included (6 cycles over 32,861
picks and 1,324 subset starts). The ECO's routed netlist was cycle-exact
against the baseline in all 18 runs, budget runs included, and the pick
bound held on its traces (6 cycles over 32,861 picks).

Reports beside the run
----------------------

``make target-slack`` and ``make loop-slack`` (commit b4d8632, later than
the release commit and not among its steps) were run on R13's base layout,
and ``make eco-target-slack`` and ``make eco-loop-slack`` on its ECO layout,
on cores 12 to 14. Their figures are the README's rows of one clock or one
port group and the specification's table of pursuit stages. A few lines of
the ECO's reports:

.. code-block:: text

   func clk_ctrl setup ss 1596.5 u_regs.reg_rdata[7]$_DFFE_PP_/QN reg_rdata[7]
   func clk_ctrl hold ff 12.1 reg_wdata[2] u_regs.wdata_in[2]$_DFF_P_/D
   func est_in setup ss 92.6 est_tvalid u_ingest.captured[79]$_DFFE_PP_/D
   func est_in hold ff 43.8 est_tvalid u_ingest.captured[168]$_DFFE_PP_/D
   func rpt_in setup ss 28.8 rpt_tready u_quantizer.u_report.out_last$_DFFE_PP_/D
   func rpt_in hold ff 27.6 rpt_tready u_quantizer.u_report.state[0]$_DFFE_PP_/D
   func reg_in setup ss 1822.4 reg_addr[8] u_regs.addr_in[8]$_DFF_P_/D
   func reg_in hold ff 12.1 reg_wdata[2] u_regs.wdata_in[2]$_DFF_P_/D
   stage P6 endpoints 1416 worst_setup_ps 39.1 at u_pursuit.g_point[1].u_point.basis_gain[139]$_DFF_P_/D
   stage P4_budget_left endpoints 8 worst_setup_ps 55.3 at u_pursuit.budget_left[7]$_DFFE_PP_/D
   stage P5_budget_flags endpoints 8 worst_setup_ps 123.4 at u_pursuit.g_point[0].u_point.basis_budget_short$_DFF_P_/D

The budget's worst path
-----------------------

R11 had found the ECO stage at +10.2 ps on global routes where R10 had
stood at -51.6 ps, without a reason. R10's ECO layout was built again from
commit 87bcd9c on R12's base build (same DEF), on cores 12 to 14; its stage
log read -51.6 ps again. Both layouts were then timed at SS through the
flop of ``cand_word[4]`` of point 0, which starts the budget's worst path
in both:

.. code-block:: text

   R10  cand_word[4]$_DFF_P_/QN  fanout 13  16.1 fF  slew 176.4  (SDFHx1, SLVT)
        _141967_/Y (INVx1)        fanout 9   9.9 fF  slew 143.3
        ... budget_left[7]/D  slack 77.2
   R12  cand_word[4]$_DFF_P_/QN  fanout 2    1.3 fF  slew 38.8   (SDFHx1, RVT)
        load_slew14104/Y (BUFx3)  fanout 12  18.4 fF slew 74.1
        ... budget_left[7]/D  slack 143.5

In both stage logs the first sizing ends near -135 ps on ``budget_left[1]``.
The slew repair then buffers 13 nets in R10 and 14 in R11, and in R11 one
of them is this flop's QN: the buffer next to the flop takes its other 12
loads (the base's logic, a scan input and seven gates of the patch), so the
second sizing starts at -32.9 ps instead of -51.8 ps and ends at +10.2 ps,
and no flop is made SLVT. New cells are placed alike in both; the inputs of
the slew repair differ in the global routes, since R11 routes the 120 scan
nets of the chain balancing again (751 nets against 632). Why the repair
chose this net in R11 and not in R10 was not traced. The specification
(ECO implementation) now says to keep the patch's loads on ``cand_word``
behind a buffer next to the flop.

Mutants
-------

``make mutant-proofs`` (commit d250c99) now proves the two control
survivors of both draws unobservable at the units' outputs, beside mutant
20: 99 (98 of the ECO) by k-induction in 4 s, with the lanes' spacing as
invariants, and 108 (107 of the ECO) as an offset of every slot of a point.
That the raw buffer and the projection cannot see the offset is read from
the RTL and the slot's fan-out, and is not part of the proof.
abc pdr on 99's property alone ran into its 900 s limit again without an
answer. Both bad inputs ended FAIL as expected (11 s and 81 s). The patched
RTL leaves ``csi_projection_lane.sv``, ``csi_projection.sv`` and
``csi_ingest.sv`` as they are, so the proofs hold for the ECO's draw too.

CI and documents
----------------

CI passed on commit f167b54 in 3,648 s. CI now takes its core sets from
the cores it may use. ``.ci/run`` in a fresh clone of commit 6ff9727 with
an empty HOME, under ``taskset -c 12-14`` beside this run, printed ``cores
3: flow on 12,13, mutants on 14`` and ended ``23 passed, 0 failed`` in 72
min (05:28 to 06:40), with the base DEF identical to R13's at eight threads
on two cores. The rendering check (``make
docs-check``) failed on the tree before commit c073002, on ``tools/README.rst``
(a malformed table), on Sphinx-only roles in four documents, on port
prefixes read as references and on a short title underline; after the
fixes it renders all files without a warning. ``make docs-check-selftest``
puts a paragraph back into the table and sees the check fail.

What was not run
----------------

No ``make target-slack`` or ``make loop-slack`` ran as a step of the
release, since the release commit did not have them yet; they were run on
its layouts as above. CI was run on commit 6ff9727, which holds
c073002's changes, and not on c073002 itself.

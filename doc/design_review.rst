Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came from a later reading of the plan. Each fault below
was fixed in the plan, and the specification (`spec.rst <spec.rst>`__) and the
interface (`interface.rst <interface.rst>`__) carry the fix. The last column names the bench
run (``+test=NAME`` of ``tb/csi_engine_tb.sv``), the model test or the
layout run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - At K = 14 and one report every 2,560 cycles, projection of report N+2
       writes the coefficient half that the quantizer still reads for
       report N. At K = 12, rpt_tready low for 13 cycles corrupts report N.
       With back-to-back input, energy of N+2 overwrites pursuit N's energy
       half after about 26 reports.
     - Each half is released by its last reader. Projection waits for the
       coefficient half, energy for the energy half, and the waits reach
       est_tready. The quantizer's reads end within 300 cycles of the
       hand-off.
     - runs workload (FIGURE report_cycles at most 2,560) and stall (one
       stall over 5,000 cycles); RTL assertions on writes to unreleased
       halves in csi_projection and csi_energy
   * - 2
     - high
     - A commit lands at report N+1's start, and projection of N's last
       point, pursuit of N and the quantizer of N-1 switch to the new
       settings in mid-report.
     - Ingest captures the settings at each report's first beat into a
       record that travels with the report.
     - run commit (new settings before every report, back to back)
   * - 3
     - high
     - The strongest-K set changes between reports, and the quantizer codes
       report N's bitmaps with N+1's port numbers. Pursuit of N+1 rewrites
       the best selection while the quantizer still reads it.
     - Port numbers are copied into the report's record at each point's
       end. The best selection passes to the quantizer in a hand-off
       register.
     - run churn
   * - 4
     - medium
     - Points {0,1,2} with point 2 flat at E = 100 and a penalty of 5,000:
       counting row and column sums of a point with no pick of the other
       kind keeps {0,1,2} where {0,1} is best.
     - The winner's gain counts only when its point already has a pick of
       the other kind.
     - run score; model test of the same case with both rules
   * - 5
     - high
     - A unit's gate-enable flop resets to 0 and its clock gate stays closed,
       so rpt_tvalid keeps a random 1 through the whole reset. The same
       happens after scan shift.
     - Every clock gate's enable is ORed with its domain's synchronized
       reset.
     - four-state simulation from unknown state (``make xcheck``); sign-off
       gate-level runs from random starts; run reset_both
   * - 6
     - medium
     - A control reset during a pending commit clears the staged settings
       and the request on one edge, and the core copies the defaults or a
       mix of old and new.
     - Crossing data sits in transfer registers with no reset, and the
       receiver takes data only on a request it has seen rise.
     - run reset_ctrl (a control reset in each clk_ctrl cycle of a commit,
       a core reset in each cycle of a status transfer)
   * - 7
     - medium
     - rst_core_n falls just after an edge with est_tvalid and est_tready
       high, a beat is accepted and dropped, and the reset edge can make the
       est_tready flop metastable.
     - Each reset port is sampled by a synchronizer for assertion as well
       as release, and a domain is in reset while its synchronized reset is
       active. The synchronizer's output holds est_tready at 0, so no beat
       transfers at an edge at which the core is in reset.
     - runs reset_core and reset_ctrl (resets at several phases in
       mid-traffic, an access in the first cycle after release);
       ``tb/csi_reset_tb.sv`` (make reset-check and eco-reset-check at both
       grades: 16 core resets with est_tvalid held at 1, 4 of them with a
       control reset under a held register request; make
       reset-check-selftest, in which the bench fails the RTL without the
       hold and the RTL whose register handshake ignores the reset)
   * - 8
     - high
     - K = 12 has about 27,600 accumulator flops and 36 multipliers, which
       fill 84% of the free area of the projection band at the outline
       that 62% gives.
     - Region widths come from unit areas at the first synthesis, with
       projection and its banks at about half the core. The accumulator
       width comes from the precision analysis (32 bits).
     - density map and per-region utilization of the first placed run
       (``runs/``)
   * - 9
     - high
     - 37,330 um2 at 62% plus the keep-out gives about 349 x 175 um, not 390
       x 195, and the macro columns and energy macros then leave no room for
       halos and pin access.
     - The outline is derived from area, and the macro arrangement from the
       outline.
     - the floorplan check (``make check-floorplan``) and global-route
       congestion at the frozen outline
   * - 10
     - medium
     - The projection band exceeds 2 W/mm2 while pursuit stays under 1
       W/mm2, and a 50 um feed pitch scales to about 3.5% drop.
     - The lanes reach the keep-out's west side, and IR drop is analysed at
       the workload's logic and macro power with the feed pitch sized for
       3%.
     - sign-off power and ir on the routed layout, with a power map in
       ``runs/``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 11
     - high
     - Three one-beat reports with early est_tlast arrive while the stages
       ahead are busy. Only the raw buffers hold back ingest, so each first
       beat overwrites ingest's record and error reports are lost.
     - Reports take an entry of a four-entry record queue, and est_tready
       stays low before a report's first beat until an entry is free.
       Header-only reports pass through every unit in order.
     - run malformed (three one-beat reports in a row between good ones)
   * - 12
     - high
     - Reports enable points 1 to 3 only and rpt_tready stalls the
       quantizer. Only projection of point 0 waits for the coefficient
       half, so report N+2's point 1 overwrites report N's coefficients.
     - Projection of a report's first point waits for the half, whichever
       point that is. Energy follows the same rule.
     - run stall (reports without point 0 under long stalls)
   * - 13
     - medium
     - The active set after a core reset alone is undefined, so the RTL
       and the model can disagree after a reset.
     - A core reset returns the active set to the defaults, and software
       must commit again.
     - run reset_core (reports after the reset use the defaults)
   * - 14
     - high
     - A commit changes the first point just before a report's first beat
       is accepted, and the beat is written into a raw buffer that
       projection still reads.
     - An accepted first beat waits in ingest's input register, with its
       captured settings, until the raw buffer of the report's first point
       is free.
     - run commit (masks that change the first point, back to back); RTL
       assertion on raw buffer writes
   * - 15
     - medium
     - A mask with fewer than two points has no subset, so pursuit hands
       off a stale selection or never finishes.
     - The register file refuses a commit with fewer than two enabled
       points and sets commit_refused. The default mask enables all four.
     - run registers (a refused one-point commit, then reports with the
       previous settings)
   * - 16
     - medium
     - Computing the two layers of a rank-2 report in separate passes takes
       four passes over up to 128 atoms, about 520 cycles, which breaks the
       300-cycle bound and the report period at K = 14.
     - The quantizer forms both layers' combiner outputs from each read of
       a point's banks.
     - run workload at rank 2 (FIGURE report_cycles)
   * - 17
     - low
     - Column sums at K = 14 reach 917,490 and overflow a 16-bit field of
       the energy word.
     - Sums are kept in 20-bit fields (row sums at bits 147:128, column sums
       in 32-bit slots), and gains are 20 bits.
     - model tests of the precision bounds (``model/test_csi_model.py``)
   * - 18
     - medium
     - A further reading of ingest: the settings that go with a report were
       taken when the record opened, not with the first accepted beat, so a
       commit that lands between the record opening and the first beat
       could give the report the older settings while the model gives it
       the newer ones.
     - Ingest takes the report's settings together with its first
       accepted beat (commit eb38658), the same rule as finding 14.
     - run commit, its second part (case ``commit_race``, after a core
       reset): the commit reaches the active set in every core cycle from
       two before a report's first accepted beat to two past its record
       opening, one report per cycle, with the record opening eight cycles
       after the first beat (all four entries held by one-beat reports
       whose words wait on rpt_tready) and two cycles after it (an entry
       free), 18 reports checked word for word against the model. Passes on
       the frozen RTL; the ingest of feb942a, which took the settings at the
       record opening, gives the newer set at every offset inside the window
       and fails the run at the first of them

Review of the joint coefficient budget
--------------------------------------

The plan of the ECO revision (the joint coefficient budget in `spec.rst <spec.rst>`__)
was reviewed before any patch was written, by a reviewer who had only the
requirements and the plan. A check of the first RTL patch against the
extended model found one more fault (E8).

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Subset {0, 1}, budget 7, flat energies: each point takes its eight
       ports first, and every basis is then masked, so the subset ends with
       16 ports and no atom. Budgets from 1 to 7, not only 0, give subsets
       without atoms, and points with ports but no bases, which the
       quantizer had never received.
     - The specification states what such a report carries. The quantizer
       codes only points that have both ports and bases, so the report is
       complete with an atom count of 0; the model gives the same words.
     - runs budget_bind (cases zero_one, early_port, early_basis,
       early_two) and model tests of reports without atoms
   * - E2
     - high
     - The plan's estimate of about 300 cells had no breakdown. With 80
       flops, load muxes, the record's read mux, the count adder and eight
       9-bit compares it comes to about 378 cells before hold repair,
       close to the limit of 400.
     - The budget is read from the report's record entry instead of a
       copy, the subset keeps the budget left instead of an atom count,
       the logic is written and mapped as a patch for area, cells are sized
       before any buffer is added, and each mask is folded into the last
       gate ahead of its eligibility flop. The ECO stage and sign-off count
       the cells.
     - the ECO stage's count and sign-off's frozen and goals checks (run
       records in ``runs/``)
   * - E3
     - medium
     - At rank 2 a subset's report carries 2N coefficients, and counted
       across layers against an 8-bit field the reset value 255 binds
       (subset 1111, last pick, 2 x 128 = 256).
     - The budget bounds the coefficients of each layer, as the codebook's
       per-layer limit does; the specification states the reading and
       why.
     - model test that budget 255 gives the base reports at rank 1 and 2;
       run budget_bind (case full)
   * - E4
     - medium
     - A new clk_ctrl flop stitched into a clk_core chain has an untimed or
       failing shift path, and many new flops on one leaf change its skew.
     - Each new flop goes on the leaf of the nearest flop behind the same
       clock gate and into that flop's chain, just ahead of it, so a chain
       never mixes clocks; the ECO stage stops if it would.
     - make eco-checks (scan shift through every chain, clock check) on
       the ECO layout
   * - E5
     - low
     - In P5 the count flops still hold the counts before the pick, so a
       test that used them as they stand passes a basis that takes N past
       the budget (budget 5, N' = 4, nP from 1 to 2).
     - The flags use the count flop plus 1 where the registered winner is
       that point and kind.
     - run budget_bind (cases early_*, late_*: budgets at the limit and one
       past it)
   * - E6
     - low
     - The plan used spare gates without a budget for them.
     - The spare clusters have been part of the layout since RTL freeze
       for this change. A new gate takes a spare only where the spare's
       function fits, it lies within 20 um and it drives at most two
       pins.
     - the ECO stage's log (spare gates used)
   * - E7
     - low
     - The plan named only an RTL patch, while the requirements ask for the
       test changes and the model first as well.
     - The model carries the budget, switched off in the base revision,
       and the testbench patch ``eco/csi_budget_bench.patch`` adds the
       budget runs.
     - make model-test; the ECO bench under sign-off
   * - E8
     - high
     - The state group of a point is clocked only by its own picks, so
       when a pick at point 0 takes N near the budget, point 1 keeps its old
       flags and can still pick past the budget. The model gave different
       reports in 9 of the 10 ECO cases.
     - The state group of every point is also clocked in P6 of each pick,
       which holds every other register of the group, and the flags count
       only in P6.
     - runs budget_bind (cases late_*) and budget_throughput

Review of the 1,200 MHz grade
-----------------------------

The plan of the 1,200 MHz grade (`spec.rst <spec.rst>`__, section "The
1,200 MHz grade") was read against the requirements of the grade before
its work began. The findings keep the numbers 11 to 15 of that review; the
prefix G sets them apart from the first review's rows.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G11
     - high
     - The planned limits gave the stream ports their share of the period
       (336 ps and 415.3 ps at 833.3 ps) instead of the specification's
       360 ps and 445 ps. rpt_tready, with 27.3 ps at 1,120 MHz, would show
       -2.5 ps instead of -32.2 ps and sign off 30 ps short at the real
       interface.
     - The budgets stay 360, 445 and 1,800 ps in absolute terms in the
       grade's limits and constraints (the grade's constraint files set only
       the period).
     - sign-off's port budget items on the 1,200 MHz layouts; ``make
       target-slack GRADE=1200`` (est\_, rpt_tready on its own line, rpt\_
       outputs, reg\_, scan\_)
   * - G12
     - high
     - An RTL change justified by a 1,200 MHz report would rebuild the
       1,120 MHz grade's base and invalidate the shipped ECO layout (397 of
       400 cells), which is frozen against that base.
     - Both grades share one RTL; a change that only the faster grade
       needs would be a patch applied to a copy, as the ECO is. None was
       needed (runs R14 to R17). A change to the shared RTL lays out all
       four layouts again, each ECO on its grade's new base, and both bases
       keep release 1.0's pins.
     - ``layout-defs``, a step of make signoff and of CI, compares each
       grade's two DEFs with their signed-off sums and rejects a changed sum
       (``layout-defs-selftest``); the 1,200 MHz sign-off's grade-reference
       step rebuilds the 1,120 MHz base and checks its sum
   * - G13
     - high
     - The ECO's budget register in P4 goes from +55.3 ps to about -4 ps and
       the ECO's P3 store inputs from +41.7 to about -18 ps, with 3 cells of
       the 400 left. Planned skew that clocks P4 registers early would also
       take from budget registers on the same leaves.
     - The buffer that takes the patch's loads off ``cand_word[4]`` is a
       step of the base flow (``flow/patch_loads.tcl``); the grade plans no
       skew, so no leaf of a budget register has any; a trial ECO, timed and
       counted, came before the base was frozen.
     - the trial ECO of run R17 (cells, loop-slack of the ECO layout); the
       ECO's count, loop-slack and whole sign-off on the 1,200 MHz layout
   * - G14
     - high
     - The locked baselines hold at 892.857 ps only. At 833.333 ps a clk_ctrl
       cycle is 4.80 core cycles, not 4.48, so commits, register polls and
       resets land on other core cycles, and a correct 1,200 MHz netlist
       fails the comparison.
     - The grade's baselines (``tests/baseline_1200``,
       ``tests/baseline_eco_1200``) are the locked bench at 833.333 ps on
       release 1.0's RTL, both revisions, committed first on their own
       (commit d15a2d7); the 1,120 MHz grade keeps its baselines.
     - ``make trace-compare GRADE=1200`` (the RTL today, cycle-exact with
       the baselines regenerated from release 1.0's RTL); the comparisons
       of the grade's routed netlists in make signoff
   * - G15
     - medium
     - The crossings and reset inputs were bounded by set_max_delay 892.857,
       and the skew and insertion budgets were 89 and 450 ps; none moved
       with the period, and the limits had no bound on set_max_delay.
       Closing P3 and P6 by skew alone needs about 46 ps of spread.
     - The constraints take every one-period bound from the grade's period
       (``constraints/csi_engine_1200.sdc``); the clock check holds 83 ps of
       skew and 416 ps of insertion at 1,200 MHz; the reset minimum is 77
       core cycles at 1.2 GHz. The grade closes without planned skew.
     - sign-off's constraints check on the 1,200 MHz constraints
       (max_delay_ns 0.833334); ``make clock-check GRADE=1200``; ``make
       xcheck GRADE=1200``, both resets held for 77 core cycles (64.17 ns)
       at 833.333 ps

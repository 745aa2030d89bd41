Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came from a later reading of the plan. Each fault below
was fixed in the plan, and the specification (:doc:`spec`) and the
interface (:doc:`interface`) carry the fix. The last column names the bench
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
       active.
     - runs reset_core and reset_ctrl (resets at several phases in
       mid-traffic, an access in the first cycle after release)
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
     - run commit covers commits back to back before each report, but no
       run forces a commit into the cycles between a record opening and the
       first beat, so the race itself is not exercised: listed as an open
       weakness of the bench

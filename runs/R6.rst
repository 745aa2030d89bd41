R6: the ECO stage of the joint coefficient budget
=================================================

What was run
------------

The ECO stage (``make eco-layout``: ``scripts/eco_patch.py`` and
``flow/9_eco.tcl``) on the routed database of run R5, four times, each time
from the same base layout. Every layout was judged at the stage's own
extracted timing and by the cell count, then against sign-off's frozen and
goals checks (``signoff run signoff/csi_engine_eco.toml --only
lock,design,frozen,goals,placement``). The slack of each stage of the
pursuit loop on R5's layout, read first with ``flow/loop_slack.tcl``, put the
budget test in P4 and P5 (``doc/spec.rst``, Budget test in the loop).

Attempts
--------

The limit is 400 cells added, resized or moved.

.. list-table::
   :header-rows: 1

   * - Attempt
     - How the new logic was made
     - Cells added
     - Setup at SS (ps)
   * - 1
     - fan-in cones of the 88 new registers copied from the resynthesized
       patched RTL
     - 597 before placement
     - not placed
   * - 2
     - cones cut at every net that the base layout already carries (same
       structure down to registers), budget read from the record entry
       instead of a copy, remaining budget instead of an atom count
     - 439 before placement
     - not placed
   * - 3
     - the patch's registers and logic written by hand
       (``eco/csi_budget_delta.sv``) and mapped for timing, an AND gate
       ahead of each eligibility flop
     - 400 after repair
     - -650 (global routes)
   * - 4
     - the same logic mapped for area, first pick registered, reload in P2,
       cells sized before any buffer is added, repair limited to the
       patch's cells and nets, each mask folded into an input of the last
       gate ahead of its eligibility flop that alone forces it low
     - 386 after repair
     - +26.7 (extracted, the base's own worst path)
   * - 5
     - attempt 4 with its logic error mended (below), the first-pick flop
       dropped, and a stronger drive for each patch cell with three or
       more loads and each new register with two or more
     - 398 after repair
     - see the clean run R7

In attempt 3 the budget's D path ran through a chain of weak cells over
the width of the pursuit region (2.7 ns), and the AND gate ahead of the
eligibility flops cost the P6 paths 40 ps against 39 ps of slack. Attempt 4
left the eight P6 endpoints at their base timing: six masks went into an
OR input of the existing AOI211 or NOR2 gate with the most slack, and one
(basisable of point 1, behind an AO32) took an AND gate.

Attempt 4 was wrong, and equivalence found it
---------------------------------------------

The equivalence proof of attempt 4 against the resynthesized patched RTL
ended INCONCLUSIVE (``u_pursuit.budget_left[3]@1 differs``), and the
cycle-exact comparison of its routed netlist failed 12 of 18 runs
(workload, report 1: 69 atoms where the baseline has 128). The patch logic
wrote sums such as ``3'(~won_n[q] & ~basis_word_n[q])``, where the cast
widens each inverted flop output before the inversion, so every port flag
was set at every pick. The patch now takes the flop values at their own
widths first. Attempt 5 is proved equal:

.. code-block:: text

   equiv: .../checks/eco/equiv/routed.v against .../eco/ref/synth/csi_engine.v:
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

Sign-off's frozen check on attempt 4 passed (5 of 5 items, "frozen.except
allows 81 changes") and counted eco_cells = 386, the same as
``scripts/eco_count.py``. Attempt 5 counts 398 by ``make eco-count`` (7
spare gates used, 15 buffers from slew repair); its sign-off is the clean
run R7.

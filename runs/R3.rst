R3: whole sign-off after the reset-hold repair
==============================================

What was run
------------

RTL of commit eb38658 (RTL freeze, K = 8) with the flow of commit 48621e8,
whose constraints time the reset inputs for hold in the flow, and
HOLD_MARGIN of 6 ps. The layout was built by ``make flow`` in about six
minutes and signed off whole with
``signoff run signoff/csi_engine.toml --record -j 10`` in 67 minutes. The
report's key lines are in ``R3_signoff.txt``; ``--record`` wrote
``runs/signoff.csv``.

Result
------

28 checks passed and IR failed. Structure, crossings and slack, which failed
in R2, now pass:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    7 of 7 items passed
   PASS  structure    7 of 7 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.6077 % (at most 3), 25.3 mV at
           u_coef_store.g_point[2].g_antenna[2].u_bank.u_macro (103.832, 22.944)

R3 is the first run with the modem's feed points (``power.sources``, 250 on
VDD and 180 on VSS); R2 fed each rail over all its M9 pins, which read 1.26%.
VDD read 2.06%. The drop map of VSS, binned at 20 um, peaks at 20 to 25 mV
along the south row of coefficient banks between x = 40 and 220 um, against
10 to 16 mV along the north row. The VSS bump rows lie at y = 40, 80, 120 and
160 um, so the south banks are 20 to 40 um from the nearest one, while the
VDD rows at 20 and 180 um cover both edges. The west half, which holds the
lanes and all 16 coefficient banks, draws most of the current; the east half
drops less than 4 mV.

Fix
---

Two runs of the IR check alone (``--only ir``, each with its own workload
activity) tested the cause on copies of the R3 layout:

.. list-table::
   :header-rows: 1

   * - Layout and feed points
     - VDD
     - VSS
   * - R3 layout, feed points moved so that each rail has five bump rows
       (VDD at 10 um from the south edge, VSS 20 um above)
     - 2.19%
     - 2.06%
   * - M6 straps 0.576 um and M7 straps 1.088 um wide (twice R3's), the
       modem's feed points unchanged
     - 1.72%
     - 2.57%

The first confirms that the distance to the VSS bump rows sets the drop. The
bump map is the modem's, so the block cannot count on a given alignment, and
the second, a change to the block's own grid, was taken: it holds the drop
under 3% with the feed points stated in the integration notes. The wider
straps left routing clean (22 congested edges with free tracks, against 48)
and the flow's setup slack at +19.6 ps. The layout was rebuilt with them for
run R4.

Worst paths
-----------

* setup, func, SS, +28.5 ps: u_quantizer.power_x_i[0][0] to
  product_ii[0][15], a product in the quantizer's combiner;
* hold, every mode, FF, +5.9 ps: within the report's shift register,
  out_data[29] to codes[190] through the scan input;
* the reset inputs into their synchronizers now meet hold in the shift mode.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - R2
     - R3
   * - checks passed
     - 25
     - 28
   * - setup slack, func, SS
     - +24.2 ps
     - +28.5 ps
   * - hold slack, all modes and corners
     - -2.7 ps (shift, rst_core_n)
     - +5.9 ps
   * - cells placed and routed
     - 129,564
     - 129,473
   * - cell area
     - 23,217 um2
     - 23,207 um2
   * - power, workload, TT
     - 186.7 mW
     - 186.9 mW
   * - IR drop, VDD and VSS
     - 1.24% and 1.26% (fed over all M9 pins)
     - 2.06% and 3.61% (modem feed points)
   * - crossings without an entry
     - 206
     - 0

What was not checked
--------------------

The antenna check does not apply, since the kit has no antenna rules. The
DRC deck ran on 156 of the die's 780 windows, as sign-off draws them. The
equivalence of the routed netlist rests on random cycles for 2,182 of 109,128
compare points (sign-off's note). Two surviving mutants (20 and 99) are
argued unobservable, with bound assertions that hold over the 12 bench runs;
this is not a proof.

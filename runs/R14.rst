R14: the 1,200 MHz grade's first synthesis, placement and layout on release 1.0's floorplan
===========================================================================================

What was run
------------

``make GRADE=1200 place`` and ``make GRADE=1200 place-slack`` (CPUS=0-7,
THREADS=8), then ``make GRADE=1200 cts route report metrics``, on 2026-12-26
from 10:16 to 10:37, with the flow files of commit 49d50ca before
``flow/patch_loads.tcl`` took effect (no buffers for the ECO's loads in this
layout). Every setting is release 1.0's; the grade changes only the
constraints (clk_core at 833.333 ps, the crossings and reset inputs bounded
by 833.333 ps) and fixes the core at release 1.0's 384.48 x 192.24 um
(``FP_CORE_SIZE``). For comparison, ``make place-slack`` ran on the 1,120 MHz
base placement rebuilt from the same files (whose routed DEF has release
1.0's sum).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,120 MHz (release 1.0)
     - 1,200 MHz (R14)
   * - cells after synthesis
     - 118,594
     - 120,981
   * - cell area after synthesis
     - 19,436.8 um2
     - 19,686.8 um2
   * - SLVT share after synthesis
     - 9.8%
     - 11.8%
   * - flops
     - 35,404
     - 35,404
   * - core (derived from 62% utilization)
     - 384.48 x 192.24 um
     - 384.48 x 192.24 um (fixed; the derived size is the same)

The floorplan script placed the 24 macros and the pins as in release 1.0,
since the core is the same.

Placed slack by class
---------------------

Worst setup slack at SS in ps on the placed database, ideal clocks, wires
estimated from the placement, before any timing repair (the flow repairs
timing only after the clock tree). ``make place-slack`` writes these rows
(``stage`` from loop-slack, ``func`` from target-slack, ``unit`` from
``flow/unit_slack.tcl``).

.. list-table::
   :header-rows: 1

   * - Class
     - 1,120 MHz
     - 1,200 MHz
     - Worst endpoint at 1,200 MHz
   * - projection lanes (the constant products)
     - -110.3
     - -163.4
     - ``u_projection.g_lane[2].u_lane.term_q[26]``
   * - P1
     - -210.3
     - -165.3
     - ``group_value[44]`` of point 2
   * - P2
     - -124.0
     - -104.1
     - ``cand_value[1]`` of point 1
   * - P3 (gain registers)
     - -20.5
     - -78.1
     - ``u_pursuit.pick_gain[13]``
   * - P3, energy store inputs
     - -211.0
     - -220.7
     - ``ce_in`` of point 0's store, from ``cand_value[1]``
   * - P4
     - +560.0
     - +480.4
     -
   * - P5
     - +226.6
     - +14.8
     - ``port_pick`` of point 0
   * - P6
     - -165.8
     - -229.9
     - ``basis_gain[27]`` of point 2, from ``portable`` of point 1
   * - P6, eligibility flops
     - -25.9
     - -180.3
     - ``portable`` of point 0
   * - clk_core, all register paths
     - -421.6
     - -553.3
     - ``u_ingest.list[6][8]`` from ``power_sum[12]``
   * - est\_ inputs (360 ps)
     - -269.1
     - -298.4
     - ``est_tvalid`` to ``est_tready``'s flop
   * - est\_ output
     - +225.7
     - +209.2
     -
   * - rpt_tready (445 ps)
     - +77.3
     - -50.1
     - ``u_quantizer.u_report.out_data[36]``
   * - rpt\_ outputs
     - +286.9
     - +219.8
     -
   * - reg\_ inputs, outputs (clk_ctrl)
     - +1,861.4, +1,690.6
     - +1,901.6, +1,756.5
     -
   * - coefficient banks' inputs
     - -309.0
     - -369.1
     - ``addr_in[6]`` of a bank of point 1
   * - records, settings transfer
     - -69.7, +92.4
     - -228.8, -110.8
     - both from ``u_core_reset.stage2``, the reset synchronizer's
       unbuffered fan-out

The crossings were not measured at placement: target-slack got its crossing
rows after this run. At placement the two grades differ by more than the
59.5 ps of period in several classes, since the placements differ; the
reset fan-out and the report's ready path are placement effects that the
tree's repair and buffering take up (see below).

Through routing with release 1.0's settings
-------------------------------------------

The clock tree and routing stages ran unchanged. The tree's repair
resized 145,675 cells (118,914 of them to another threshold voltage, against
79,919 at 1,120 MHz) and added 7,472 buffers and 2,018 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (router's timing, extracted wires)
     - 1,120 MHz (release 1.0)
     - 1,200 MHz (R14)
   * - setup on global routes, clk_core
     - +22.6 ps
     - +10.1 ps
   * - setup, clk_core, SS
     - +26.7 ps
     - +15.5 ps
   * - hold, clk_core, FF
     - +6.5 ps
     - +2.1 ps
   * - cells, SLVT share
     - 129,583, 11.1%
     - 133,081, 12.8%
   * - congested edges, DRC
     - 56, 0
     - 26, 0

So the gap of the period is closed by synthesis for the new period and by
the tree's repair, which takes the faster thresholds where the paths need
them, within the 32% limit. What R14 leaves: hold at FF has little room, and
the base is not yet built for its ECO (runs R15 and R16).

R5: signed off
==============

What was run
------------

RTL of commit eb38658 with the flow of commit 028e0f1: M7 as two 0.544 um
straps a rail in each 10.8 um, in place of R4's 1.088 um straps. The layout
was rebuilt from the power grid on (``make flow``, about six minutes) and
signed off whole with ``signoff run signoff/csi_engine.toml --record -j 12``
in 52 minutes. The report's key lines are in ``R5_signoff.txt``;
``--record`` wrote ``runs/signoff.csv``.

Result
------

.. code-block:: text

   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  ir     drop/VDD 1.1843 %, drop/VSS 2.3537 % (at most 3)
   PASS  drc    deck ran 258 rules
   PASS  rtl    registers 33292 of 35404 registers' next states proved equal to the RTL;
                random: 0 differences from the RTL in 64 random runs of 20000 cycles

The M7 width markers of R4 are gone. The RTL comparison paired all 35,404
registers again, as in R2 and R3; R4's failure of that check was not
reproduced, and its cause inside the check was not found (``R4.rst``).

Own checks on the R5 layout
---------------------------

.. code-block:: text

   corner clock       min ps   max ps  skew ps
   SS     clk_core     321.5    377.7     56.2  ok
   SS     clk_ctrl     249.4    274.1     24.7  ok
   TT     clk_core     240.8    280.9     40.1  ok
   TT     clk_ctrl     187.4    203.8     16.4  ok
   FF     clk_core     194.8    226.8     32.0  ok
   FF     clk_ctrl     152.6    165.9     13.3  ok
   CLOCKS PASS
   SCAN PASS       (32 chains, every flop, both domains)
   GATE PASS: 53 figures read, 0 listed misses
   equiv: routed.v: Verdict: EQUIVALENT

The cycle-exact comparison of the routed netlist was run on the R3 layout,
not on R5's.

Worst paths
-----------

* setup, func, SS, +36.1 ps: u_projection.g_lane[2].u_lane.h_i[7] to
  hi_sin[28], the lane's product of the rotated I sample with a constant
  sine;
* hold, both modes, FF, +5.6 ps: u_ingest.stage_data[2] into the write data
  of raw buffer 3.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - R4
     - R5
   * - verdict
     - FAIL (drc, rtl)
     - PASS
   * - setup slack, func, SS
     - +28.9 ps
     - +36.1 ps
   * - hold slack, all modes and corners
     - +2.2 ps
     - +5.6 ps
   * - IR drop, VDD and VSS
     - 1.72% and 2.57%
     - 1.18% and 2.35%
   * - M7.W.2 markers
     - 69
     - 0
   * - congested edges at global route
     - 22
     - 56, all with free tracks
   * - cell area
     - 23,211 um2
     - 23,221 um2
   * - power, workload, TT
     - 187.0 mW
     - 187.0 mW

What was not checked
--------------------

The DRC deck ran on a sample of the die's windows, as sign-off draws them.
The RTL comparison rests on random runs for the points it does not prove.
The antenna check does not apply, since the kit has no antenna rules.

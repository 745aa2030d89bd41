R1: first route at K = 12
=========================

What was run
------------

The full RTL at K = 12 (the RTL of commit feb942a with its default), through
the flow while the flow was still being written: synthesis, floorplan at a
provisional outline from 62% utilization, power grid, scan swap and
placement, clock trees, routing, and a sign-off run limited to timing.

What it decided
---------------

* Size. Synthesis gave 147,075 cells, against an estimate of about 80,000
  (``runs/k_sweep.rst``). CANDIDATES was set to 8, the lowest value of the
  range and the one nearest the estimate.
* Scan-in hold. The shift mode missed hold by 20.5 ps from the scan_in
  ports into the first flop of each chain, since the flow had timed the scan
  inputs with the functional mode's false path and so never repaired them.
  The flow's constraints now time scan_in with the tester's ten-cycle window
  (``flow/common.tcl``, ``read_constraints``), so hold repair sees those
  paths.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - R1
   * - cells after synthesis
     - 147,075
   * - cell area after synthesis
     - 24,782 um2
   * - setup WNS on clk_core, func, SS (flow)
     - +11.1 ps
   * - setup slack, func, SS (sign-off timing)
     - +20.5 ps
   * - worst hold (sign-off timing)
     - -20.5 ps, shift mode, scan_in to the first flop of a chain
   * - router violations
     - 0

What was not kept
-----------------

The run's logs and sign-off report were not kept in the repository; the
figures above are those recorded in ``runs/runs.rst`` at the time. No power,
IR, DRC or LVS check was run on R1.

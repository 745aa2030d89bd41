R2: first whole sign-off, K = 8
===============================

What was run
------------

RTL of commit eb38658 (RTL freeze, K = 8) and the flow of commit 7452cb1,
from synthesis to GDS at the frozen outline, then the whole sign-off:
``signoff run signoff/csi_engine.toml -D build=build/k8 -j 3`` with
patience 3. It covers the modes func and shift at SS, TT and FF, power on the
workload run, IR with the modem's feed points, DRC, LVS, equivalence,
crossings and gate-level simulation. It took about two hours and forty
minutes.

The report's key lines are in ``R2_signoff.txt`` (written by
``scripts/run_excerpt.py`` from the run's ``report.json``).

Result
------

25 checks passed; structure, crossings and slack failed, and record gave an
error, since ``runs/signoff.csv`` had no row yet. Each stood in
``signoff/pending`` with its figure:

* structure: twelve unread input bits, reg_wdata[31:20]. The register file
  decodes 20-bit fields, so the upper bits are unread by design; they are
  now listed under ``[[allow]]`` with that reason.
* crossings: 206 crossings without a ``[[crossing]]`` entry: the two reset
  inputs into their synchronizers, the settings handshake's request and
  acknowledge into their synchronizers, and the transfer registers that the
  synchronized request qualifies. Each scheme now has an entry, with the
  reset schemes for the functional mode only.
* slack: one endpoint in the shift mode, rst_core_n into the first stage of
  the core reset synchronizer, missed hold by 1.0 ps at SS and TT and 2.7 ps
  at FF. The flow had timed the reset inputs with the functional mode's
  false hold path, so it never repaired them. The flow's constraints now
  time both reset inputs for hold (``flow/common.tcl``), and HOLD_MARGIN is
  6 ps.

Worst paths
-----------

From the run's slack check:

* setup, func, SS, +24.2 ps: u_projection.g_lane[3].u_lane.h_q[6] to
  hq_sin[30], the lane's product of the rotated Q sample with a constant
  sine of the basis (one multiply by a 14-bit constant, selected by a
  case, in one cycle);
* hold, func, FF, +5.3 ps: u_projection.bank_data_q[50] into the write data
  of coefficient bank (2, 0), a macro input that needs hold at every corner;
* hold, func, SS, +17.0 ps: within the report's skid buffer, out_data[51] to
  skid_data[45] through the scan input;
* hold, shift, every corner: rst_core_n into u_core_reset.stage1, the only
  miss (above).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - R1 (K = 12, timing only)
     - R2 (K = 8, whole sign-off)
   * - cells after synthesis
     - 147,075
     - 118,594
   * - cells placed and routed
     - not kept
     - 129,564
   * - cell area (sign-off)
     - 24,782 (synthesis)
     - 23,217 um2
   * - utilization (sign-off)
     - not run
     - 63.0%
   * - die
     - provisional
     - 388.80 x 196.56 um, 76,423 um2
   * - setup slack, func, SS
     - +20.5 ps
     - +24.2 ps
   * - hold slack, func, FF
     - not kept
     - +5.3 ps
   * - hold slack, shift
     - -20.5 ps (scan_in)
     - -2.7 ps at FF (rst_core_n)
   * - power, workload, TT
     - not run
     - 186.7 mW (127.6 mW of it in the macros)
   * - IR drop
     - not run
     - 1.26% (VSS), 1.24% (VDD)
   * - DRC, LVS
     - not run
     - pass, pass
   * - mean cycles a report
     - 2,264
     - 2,264

What was not checked
--------------------

The ``faults`` check had no ``[[fault]]`` entry in this run (one was added
afterwards). The antenna check does not apply, since the kit has no antenna
rules. The shift mode's crossings are not searched by sign-off, since that
mode only shifts the chains; the project's scan-shift simulation
(``make scan-shift``) covers the chains.

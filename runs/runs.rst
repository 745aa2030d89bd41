Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS setup (ps)
     - TNS setup (ps)
     - Hold (ps)
     - Overflow (gcell edges)
     - DRC
     - Cell area (um2)
   * - R1, K = 12
     - feb942a before commit, flow under development
     - routed, flow timing and sign-off slack
     - +11.1 (flow), +20.5 (sign-off)
     - 0
     - -20.5 (shift, scan_in)
     - congested edges with free tracks
     - 0
     - 24,782 (synthesis)
   * - R2, K = 8
     - eb38658, 7452cb1
     - whole sign-off
     - +17.1 (flow), +24.2 (sign-off)
     - 0
     - -2.7 (shift, rst_core_n)
     - 54 congested edges with free tracks
     - 0
     - 23,217 (sign-off)

R2 is the first whole sign-off: 25 checks passed, and structure, crossings,
slack and record failed (``signoff/pending``). Power was 186.75 mW on the
workload, and ir, drc, lvs, equiv, rtl, gatesim, clocks and electrical
passed. The R1 and R2 run records were not written.

R4: whole sign-off with the wider power straps
==============================================

What was run
------------

RTL of commit eb38658 with the flow of commit 4b44eb6: M6 straps of
0.576 um and M7 straps of 1.088 um (twice R3's), everything else as in R3.
The layout was rebuilt from the power grid on and signed off whole with
``signoff run signoff/csi_engine.toml --record -j 10`` in 58 minutes. The
report's key lines are in ``R4_signoff.txt``.

Result
------

27 checks passed; DRC and RTL comparison failed.

.. code-block:: text

   PASS  ir           drop/VDD 1.7241 % (at most 3), drop/VSS 2.5727 % (at most 3)
   FAIL  drc          fail rule/M7.W.2: 69 of 'Max. horizontal width of M7 : 640nm'
   FAIL  rtl          fail registers: 64 of 33612 registers' next states differ from the RTL
                      fail macros: 588 of 2816 macro inputs differ from the RTL

IR now passes with the modem's feed points. The wider M7 straps broke the
layer's maximum width of 0.64 um, which the router does not check on supply
straps; M7 was changed to two 0.544 um straps a rail in each 10.8 um, the
same metal, for run R5 (commit 028e0f1).

The RTL comparison paired only 33,612 of the 35,404 registers this time,
where R2 and R3 paired all of them. The 3,600 registers left without a
partner are two-dimensional arrays (u_energy.column and the quantizer's
term_ii, term_iq, term_qi and term_qq), which the comparison's RTL reader
names with two indices and the netlist with three; the 64 registers and
588 macro inputs that it reports as different are fed from them. The
synthesized netlist is the one of R3, and the routed netlist differs from
R3's only in buffers and sizes. The project's own equivalence proof of the
R4 routed netlist against the RTL (``make equiv``) gave EQUIVALENT in
200 s, and the sign-off equivalence of the routed with the synthesized
netlist passed.

Own checks on the R4 layout
---------------------------

.. code-block:: text

   corner clock       min ps   max ps  skew ps
   SS     clk_core     321.9    377.6     55.7  ok
   SS     clk_ctrl     250.4    274.3     23.9  ok
   TT     clk_core     241.3    281.4     40.1  ok
   TT     clk_ctrl     188.1    203.9     15.7  ok
   FF     clk_core     195.5    226.8     31.3  ok
   FF     clk_ctrl     152.9    165.9     13.0  ok
   CLOCKS PASS
   SCAN PASS       (32 chains, every flop, both domains)
   GATE PASS: 53 figures read, 0 listed misses
   equiv: routed.v: Verdict: EQUIVALENT

The equivalence self-test, a copy of the routed netlist with one AND gate
made an OR gate, got no proof (INCONCLUSIVE, exit 2) and so failed, as it
must; the checker did not name the difference.

Worst paths
-----------

* setup, func, SS, +28.9 ps: u_energy.scaled[1][5] to pair[0][31] in the
  energy unit;
* hold, both modes, FF, +2.2 ps: u_ingest.stage_data[4] into the write data
  of raw buffer 3.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - R3
     - R4
   * - IR drop, VDD and VSS
     - 2.06% and 3.61%
     - 1.72% and 2.57%
   * - setup slack, func, SS
     - +28.5 ps
     - +28.9 ps
   * - hold slack, all modes and corners
     - +5.9 ps
     - +2.2 ps
   * - congested edges at global route
     - 48
     - 22
   * - DRC
     - clean
     - 69 M7.W.2 markers
   * - power, workload, TT
     - 186.9 mW
     - 187.0 mW

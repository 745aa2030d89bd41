R15: the 1,200 MHz base with buffers for the ECO's loads
========================================================

What was run
------------

``make GRADE=1200 flow`` (CPUS=0-7, THREADS=8) from the clock tree on,
10:43 to 10:56 on 2026-12-26, then ``make GRADE=1200 target-slack``; flow
files of commit 49d50ca with ``flow/patch_loads.tcl`` matching the
registers' names (its first version matched none, as the database escapes
the brackets of a name; it now fails when a pattern matches nothing).

What changed against R14
------------------------

Release 1.0's ECO doubled the loads on ``cand_word[4]`` of each point, the
start of the budget's path in P4; in release 1.0 only a slew buffer that the
ECO's own repair chose took them off the register (run R11's reading of the
budget path). Here the base flow puts a BUFx3 at each of the four registers
after the clock tree: every load but the most critical moves behind it, and
the ECO stage hangs the patch's loads on the buffer's output.

.. code-block:: text

   patch loads: patch_loads_1 at u_pursuit.g_point[0].u_point.cand_word[4]$_DFF_P_, 5 of 6 loads behind it
   patch loads: patch_loads_2 at u_pursuit.g_point[1].u_point.cand_word[4]$_DFF_P_, 5 of 6 loads behind it
   patch loads: patch_loads_3 at u_pursuit.g_point[2].u_point.cand_word[4]$_DFF_P_, 5 of 6 loads behind it
   patch loads: patch_loads_4 at u_pursuit.g_point[3].u_point.cand_word[4]$_DFF_P_, 6 of 7 loads behind it

The load each register keeps has 220 to 314 ps of setup slack at that
point, so the buffers cost the base nothing that shows.

Result
------

Router's timing on the extracted wires; ``make target-slack`` rows (setup
at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - setup on global routes
     - +10.1 ps
     - +10.7 ps
   * - setup, clk_core
     - +15.5 ps
     - +15.7 ps (``u_quantizer.product_qq[1][18]``)
   * - hold, clk_core, FF
     - +2.1 ps
     - +0.1 ps (``bank_data_q[75]`` to ``wd_in[11]`` of a coefficient
       bank of point 0)
   * - est\_ inputs, est_tready output
     -
     - +43.2, +121.9 ps
   * - rpt_tready, rpt\_ outputs
     -
     - +57.1, +95.3 ps
   * - crossings, core to control and back (833.333 ps bound)
     -
     - +544.8, +586.8 ps
   * - scan shift paths (register to SI, shift mode, 10 ns)
     -
     - +9,548.0 ps
   * - cells, SLVT share
     - 133,081, 12.8%
     - 133,175, 13.8%
   * - congested edges, DRC
     - 26, 0
     - 43, 0

Setup holds with room; hold at FF is at +0.1 ps, where sign-off read about
1 ps less than the router on release 1.0 (5.6 against 6.5 ps). Run R16 takes
that up.

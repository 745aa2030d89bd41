R16: a larger hold margin in repair, and the first trial ECO on the 1,200 MHz base
==================================================================================

What was run
------------

``make GRADE=1200 flow eco-layout eco-count`` (CPUS=0-7, THREADS=8), 10:58
to 11:07 on 2026-12-26, with ``HOLD_MARGIN = 12`` for the grade (release
1.0's is 6), then ``make GRADE=1200 target-slack`` and the worst hold path
read in full (``report_checks -path_delay min``, router's timing, extracted
wires). A hold repair on the extracted wires was tried in a scratch
session on this base.

The hold margin
---------------

The margin of 12 ps gave 2,715 hold buffers at the clock tree (2,018 in
R14) and left +6.2 ps at global routing, but +0.8 ps at FF on the extracted
wires, on the same kind of path as in R15:

.. code-block:: text

   hold, FF:  u_projection.bank_data_q[80] CLK at 186.4 ps, QN 232.5, rebuffer9981 (INVx4) 248.2,
              wd_in[16] of u_coef_store.g_point[0].g_antenna[1].u_bank.u_macro at 279.4 ps
              macro clock at 229.6 ps (sram_clock_buffer_2, clkbuf_0_sram_clock_2), uncertainty 8.0,
              pessimism -9.0, library hold 50.0: required 278.6 ps, slack +0.8 ps
   setup, SS: the same path has +515.0 ps

The bank is clocked 43 ps after the launching register at FF, and the
macro asks 50 ps of hold, so the path needs delay that it has room for;
repair added it against the global routes' estimate, which read this input
about 6 ps better than extraction. Setup ended at +14.0 ps, 133,830 cells,
13.7% SLVT, 21 congested edges, no DRC. The larger margin cost about 700
hold buffers and did not reach the pin.

Hold repair on the extracted wires (trial)
------------------------------------------

On this routed base, with the extracted parasitics loaded and the fillers
removed: ``repair_timing -hold -hold_margin 8 -skip_cell_moves``, then
incremental global routing, detailed routing, fillers, extraction. It added
501 hold buffers and 4 resized cells; detailed routing ended with 0
violations; hold on the extracted wires became +12.1 ps and setup stayed
+14.0 ps. Without removing the fillers first the repair found no room in
the rows (RSZ-9913). This became a step of the grade's route stage
(``EXTRACTED_HOLD_MARGIN``), with the release 1.0 margin of 6 ps again in
repair before it (run R17).

The trial ECO
-------------

The ECO stage applied the patch (382 cells before placement, 3 spare gates
used; the patch's loads of ``cand_word[4]`` went to the base's buffers), and
then stopped in the balancing of the scan chains:

.. code-block:: text

   lengths before: 1128 ... 1127 1127 1141 1143 1138 1144 1131 1127 1127 1127
   border 13|12: no swap moves 40 flops (0 crossover points)
   lengths after:  1129 ... 1098 ... 1170 1130 1130 1130 1122
   new links 112, spread 72

The chains of this placement that lie next to each other by their mean x,
13 and 12, have no pair of flops within 5 um under one clock gate, so no
segment swap could carry the 40 flops across that border. The balancing now
tries such a border again at 10 and then 15 um (``flow/chain_balance.py
--wider``); a border that finds a swap at 5 um is unchanged, so release
1.0's ECO layout is the same file. The ECO stage still times every new link
for hold on the extracted wires and stops if one misses.

R11: the ECO layout with balanced scan chains
=============================================

What was run
------------

Two things, in the working build folder (whose base layout is the same
DEF as that of runs R8 to R10):

#. The RTL comparison alone on R10's ECO layout, again, in the clean clone
   of R10: ``signoff run signoff/csi_engine_eco.toml --only
   lock,design,rtl --out build/so_rtl_retry1 -j 4`` (cores 0 to 3, 16:50 to
   17:21, signoff 1.6d).
#. The ECO stage of commit b7ee11c, which balances the scan chains
   (``make eco-layout eco-count eco-gds``), then the whole sign-off of the
   ECO revision on it (``make eco-signoff-run CPUS=0-11 SIGNOFF_JOBS=12``,
   17:41 to 18:40) and the own checks ``eco-check-floorplan``,
   ``eco-scan-shift``, ``eco-clock-check`` and ``eco-equiv`` beside it on
   cores 12 to 14. This is not a clean checkout; the clean run of the same
   commit's successor is R12.

The RTL comparison on R10's layout, once more
---------------------------------------------

It failed as before, in 1,863 s: 64 registers and 588 macro inputs read as
different, 1,808 registers of the RTL and 1,792 of the netlist unpaired.
The check's folder shows its steps by their times: the RTL read by
read_verilog (which stops on a syntax error of the package), then by
read_slang (16:50), two SAT passes of ABC with conflict limits of 100 and
5,000 (16:56 and 16:58), and 13 minutes later a second reading of the RTL
(``read_slang-optimised``, 17:11), whose register names are the ones that
fail to pair. Which result of the first reading led to the second is not
written anywhere in the folder.

Balancing the chains
--------------------

R10's record analysed swaps between chains numbered one apart. The chains
lie in upright stripes, and by their mean x the order from west to east is

.. code-block:: text

   9 8 7 6 5 4 3 30 2 29 28 27 26 25 24 23 22 21 20 1 19 18 17 16 15 14 13 12 11 10 0

so chains 0|1, 1|2, 9|10, 19|20 and 29|30, where R10 found no crossover,
are not neighbours. Between stripe neighbours, 94 to 3,378 crossover
points offer both new links under one clock gate and within 5 um (the
stage's print of this run).

The stage now takes the chains with the new registers, computes for each
chain a target within one of the mean (1,129 or 1,130 flops; the targets
that move the fewest flops across the stripe borders), and mends every
border with one segment swap: two crossovers that move exactly the
border's flow. Links through buffers and the new registers' links are
kept. The new links are timed for hold on the extracted wires at the end
of the stage; the stage stops if one misses.

.. code-block:: text

   lengths before: 1128 1128 ... 1127 1129 1127 1127 1145 1145 1133 1139 1135 1127 1127 1127
   lengths after:  1129 1129 ... 1130 1130 1130 1130 1130 1130 1130 1130 1130 1130 1130 1130
   new links 120, spread 1
   scan links changed by balancing 120
   worst hold slack of a balancing link 14.6 ps at u_projection.g_lane\[1\].u_lane.ring\[15\]\[54\]$_DFF_P_/SI
   eco cells 397 (limit 400)

The 120 links change the loads of 120 scan nets, which the stage routes
again with the patch's nets; no cell is added, resized or moved for them.

The layout also came out with three cells fewer than R10's: 397 added, and
no base flop made SLVT. After repair on global routes the stage read
+10.2 ps of setup slack, against -51.6 ps in R10, and on the extracted
wires no new register was late, so the SLVT step did nothing. The
incremental routing redid 120 more nets than in R10; why the budget's
paths came out faster was not analysed here. Run R13 read both layouts'
budget paths: in this layout the slew repair put a buffer next to the flop
of ``cand_word[4]`` of point 0, which took the patch's loads off its output
(``R13.rst``, The budget's worst path).

Sign-off
--------

SIGNOFF PASS, 30 checks (``R11_signoff_eco.txt``):

* rtl: 7 of 7 items on this layout, with 2,173 of 109,368 compare points
  resting on random cycles, as the check notes. The pending row of the
  check's fault then covered no failure, and was removed with the chain
  row (commit 332a46f).
* slack: setup +36.1 ps at SS, hold +5.6 ps at FF, in both modes.
* clocks: 16 of 16, clock slew at TT 34.6 ps at most, port skew 21.8 ps
  at SS.
* goals: eco_cells 397 (at most 400); frozen 5 of 5 (pins, pin order,
  outline, clock tree, the 80 new sinks excepted).
* DRC, LVS, IR (2.35% VSS), power 187.1 mW, coverage (99.7% of lines,
  99.5% of branches), mutants (28 of 30, control 18 of 20), equiv,
  crossings, record.

Own checks on this layout
-------------------------

* ``eco-check-floorplan``: 10 of 10, chains clk_core 1,129 to 1,130 flops,
  clk_ctrl 469; the chain item failed in R8 to R10.
* ``eco-scan-shift``: every chain shifts its length (1,129 or 1,130, and
  469).
* ``eco-clock-check``: it printed clk_core 321.5 to 389.7 ps at SS, skew
  68.2 ps, but those were R10's reports: the target tells make not to
  remake the ECO database, and so make kept the reports of the earlier ECO
  layout. The target now writes them again each time; on this layout they
  read clk_core 321.5 to 382.2 ps at SS, skew 60.7 ps (CLOCKS PASS), as in
  the clean run R12.
* ``eco-equiv``: EQUIVALENT to the synthesized patched RTL (148 s).

``eco-trace-compare-netlist`` was started on cores 12 to 14 and stopped
after 55 minutes, unfinished, to give the cores to the clean run R12, which
runs it on the same layout.

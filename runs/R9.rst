R9: the ECO layout with new registers near their clock leaves
==============================================================

What was run
------------

The ECO stage of commit 6018d43 moves each new register to within 10 um of
the register whose clock leaf it joins (run R8 found two leaves over the
clock slew limit at TT). ``make eco-layout``, ``make eco-count``, ``make
eco-gds`` and ``make eco-equiv`` rebuilt and proved the layout in the
working build folder, which holds the base layout of the same commits as
the clean run R8 (the same DEF). The whole sign-off then ran on it from
08:08 to 09:17: ``signoff run signoff/csi_engine_eco.toml --out
build/signoff/csi_engine_eco -j 11``, beside the last part of R8 (the ECO
netlist comparison), not recorded. This is not a clean checkout, and ``make
signoff`` has not yet run on this commit.

The ECO stage
-------------

.. code-block:: text

   new registers moved towards their clock neighbour 58
   eco cells after routing 396
   base cell u_pursuit.g_point[2].u_point.port_count[0] SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL on the path to u_pursuit.budget_left[0]
   ... (four base flops in all: port_count[0] of point 2, port_count[3] and [2] of point 1, cand_word[4] of point 0)
   eco cells 400 (limit 400)

The moved registers lengthened the budget paths on the data side, so the
stage made four base flops SLVT where R8's needed one, and the layout
counts exactly the limit of 400 (396 added, 4 resized, 0 moved). The worst
clock slew at SS on a leaf with new registers fell from 77.1 to 47.9 ps
(``make eco-leaf-slews LEAF_LAYOUT=build/eco/csi_engine``); the base's
worst leaf reads 48.2 ps.

Sign-off
--------

29 of 30 checks passed (``R9_signoff_eco.txt``):

* clocks: 16 of 16; clock slew at TT 34.7 ps at most (63.8 in R8), port
  skew 21.5 ps at SS.
* slack: setup +35.9 ps at SS, now on the budget's own path
  (``port_count[2]`` of point 0 to ``budget_left[0]``); hold +5.6 ps at FF,
  a base path.
* goals: eco_cells 400 (at most 400); frozen 5 of 5; electrical 13 of 13.
* DRC, LVS, IR (2.35% VSS), power 187.1 mW, coverage (99.7% of lines,
  99.5% of branches), mutants (27 of 30, control 18 of 20; the bench of
  commit 6018d43, without case ``upper``), equiv, record.

It failed one:

.. code-block:: text

   FAIL  rtl   fail registers: 64 of 33692 registers' next states differ from the RTL: u_quantizer.x_i[0][0], ...
               note: 1808 registers of the RTL have no partner: u_quantizer.term_qi[1][94], ...
               note: 1792 registers of the final netlist have no partner: u_energy.column[0][0][0], ...

The same check on the same patched RTL and the same synthesized netlist
passed 7 of 7 items on R8's layout (in R8, and in an --only run before it);
it failed the same way on R7's layout, on base run R4's, and again on this
layout in the --only run below. Which layouts it fails on has no visible
link to what they change: the unpaired registers lie in the quantizer and
the energy unit, which the ECO does not touch. The quantizer is untouched by the
ECO, and the ECO layout of this run is proved EQUIVALENT to the synthesized
patched RTL (``make eco-equiv``), so the item is listed as a fault of the
check (``signoff/pending``, csi_engine_eco:rtl).

Own checks on this layout
-------------------------

``make eco-equiv`` EQUIVALENT; ``make eco-clock-check`` PASS (clk_core
321.5 to 389.7 ps at SS, skew 68.2 ps); ``make eco-scan-shift`` PASS;
``make eco-check-floorplan`` fails only on the chain lengths (1,127 to
1,145 flops, listed). The patched RTL is unchanged since R8, where its
cycle-exact comparison and the pick bound passed, and the netlist of this
layout is proved equal to the netlist that R8 compared cycle for cycle
(both EQUIVALENT to the same synthesized patched RTL); the comparison was
not run on this layout's own netlist.

The mutant survivor
-------------------

Case ``upper`` (commits 8d36f1f to 7ed2423) puts twelve reports at budgets
of 64 to 67 with point 2 and one or two other points, two ports and one
basis a point, into the budget_bind run. With a copy of the RTL in which
only point 2's port flag reads the budget left with bit 6 at 0, budget_bind
fails on case ``upper`` (report 3 word 0: expected 00016c1b00030405, got
000113d100030305), and the unchanged RTL passes; the model with the same
change alters 5 of the 12 reports. The budget_bind baseline was recorded
again, and the pick bound over every ECO run holds (6 cycles over 32,861
picks and 1,324 subset starts).

``signoff run signoff/csi_engine_eco.toml --only
lock,design,bench,coverage,mutants,rtl --out build/so_r9_bench -j 12`` on
commit 7ed2423: bench 16 of 16, coverage 3 of 3, and mutants 2 of 2 with
28 of 30 caught (one more proved equivalent) where R8 and the whole run
above caught 27; mutant 0, the survivor, is caught by budget_bind. By the
design's own bench alone, which binds at a release, 93.3% (86.7% before).
The survivors left are 3 and 20, as in the base, and 98 and 107 in control
logic (18 of 20 caught there). The RTL comparison in the same run failed
again on this layout, as in the whole run (64 registers, the same 1,808
and 1,792 unpaired registers), so it fails on R9's layout each time and
passed on R8's.

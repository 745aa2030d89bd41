Integration notes
=================

The CSI engine is delivered as one hard block (``csi_engine``) for the modem
top. Its ports and registers are in `interface.rst <interface.rst>`__, its floorplan in
`spec.rst <spec.rst>`__.

Revisions
---------

Two revisions ship, with the same ports, pins, outline, macros and clock
tree. The ECO revision adds the joint coefficient budget: the BUDGET
register (``0x0012``, reset 0xFF, part of the staged settings) and the
masking that it applies in pursuit (`spec.rst <spec.rst>`__, Joint coefficient budget).
With BUDGET at its reset value both revisions give the same reports, cycle
for cycle. A driver tells them apart by reading BUDGET after a control
reset: 0xFF in the ECO revision, 0 in the base revision.

The ECO revision is built from the base's routed layout by ``make
eco-layout`` into ``build/eco/csi_engine``, and its views by ``make
eco-views`` into ``build/eco/csi_engine/views/``, with the same file names
as the base's. Its 80 new registers sit on existing leaves of their units'
clocks, so its clock insertion delay differs slightly from the base's. Its
views of the clean runs R12 and R13, which are the same files (the ECO
layout of 397 cells with balanced scan chains, the same DEF as run R11's,
``make eco-views``), carry these clock
tree paths at a 20 ps edge at the pin, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core min
     - clk_core max
     - clk_ctrl min
     - clk_ctrl max
   * - SS
     - 314.9 ps
     - 373.9 ps
     - 234.0 ps
     - 259.9 ps
   * - TT
     - 238.3 ps
     - 278.7 ps
     - 179.5 ps
     - 196.9 ps
   * - FF
     - 193.6 ps
     - 225.8 ps
     - 147.8 ps
     - 160.8 ps

The latest clk_core paths are 4.5 ps (SS) to 0.9 ps (FF) longer than the
base's, and the earliest are the same, so a top balanced to one revision's
views sees at most 4.5 ps more spread from the other. (The views of the
R8 layout, whose new registers sat up to 86 um from their leaves, read
382.9 ps at SS; those of R9 and R10, 374.1 ps.) The functional
clock-to-output times of the ECO views are 461.9 to 847.6 ps at SS and
263.0 to 464.7 ps at FF, within 1.5 ps of the base's.

The ECO layout's worst hold slack was +5.6 ps at FF in its sign-off of
run R8 (+5.603 ps, the base's own path), of runs R9 and R10 (+5.575 ps) and
of run R11 (+5.574 ps), so the hold margin below holds for both revisions.

Views
-----

``make views`` writes the hand-off views of a routed layout into ``views/``
of its build folder, ``build/csi_engine/views/`` for this revision. Any
build folder that holds the same layout files gets its own views with
``make views BUILD_DIR=...``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Mode
     - Corner
   * - layout
     - ``csi_engine.gds``
     - both
     - all
   * - abstract
     - ``csi_engine.lef``
     - both
     - all
   * - netlist
     - ``csi_engine.v``
     - both
     - all
   * - parasitics
     - ``csi_engine.spef``
     - both
     - all
   * - constraints
     - ``csi_engine_func.sdc``
     - func
     - all
   * - constraints
     - ``csi_engine_shift.sdc``
     - shift
     - all
   * - timing models
     - ``csi_engine_func_SS.lib``, ``csi_engine_func_TT.lib``,
       ``csi_engine_func_FF.lib``
     - func
     - SS, TT, FF
   * - timing models
     - ``csi_engine_shift_SS.lib``, ``csi_engine_shift_TT.lib``,
       ``csi_engine_shift_FF.lib``
     - shift
     - SS, TT, FF

Each timing model is written in a session that loads only its own corner,
so the fast models carry the fast clock-to-output arcs. The models and the
constraints are written from copies of the block's constraints without
``set_driving_cell``, so that no board driver enters an arc or the clock
insertion delay. The top's own drivers take its place. The constraints are written from the routed layout with
propagated clocks, so each port budget refers to a register near the mean
clock arrival (``-reference_pin``). The functional models have no arcs at
the scan inputs, and scan_en and scan_mode are held constant in both modes.
The SRAM views of the kit are typical only, so every model's arcs through
the macros are estimates. The netlist has no fill, decap or tap cells, and
the parasitics are the router's extraction of the routed layout. The
abstract leaves M1 to M4 open over the monitor's keep-out.

``make views`` fails unless every file is written and not empty, no
written constraint has ``set_driving_cell``, and every clock-to-output arc
and each clock's minimum period is shorter at TT than at SS and shorter at
FF than at TT. On the views of run
R5 the functional clock-to-output times at a 20 ps clock edge and 5 fF are
460 to 848 ps at SS and 248 to 465 ps at FF.

Clock insertion delay
---------------------

The models carry the insertion delay of each clock from its pin to the
register clock pins. The figures below are the models' earliest and latest
clock tree paths at a 20 ps edge at the pin, without derates, read from the
views of the R5 layout (``build/csi_engine``, flow commit 028e0f1). They
are the same in both modes. The modem's tree balances against them.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core min
     - clk_core max
     - clk_ctrl min
     - clk_ctrl max
   * - SS
     - 314.9 ps
     - 369.4 ps
     - 233.8 ps
     - 257.0 ps
   * - TT
     - 238.3 ps
     - 277.3 ps
     - 179.3 ps
     - 195.0 ps
   * - FF
     - 193.6 ps
     - 224.9 ps
     - 147.6 ps
     - 160.4 ps

The models give the delay as a table over the edge rate at the pin. The
clock check of run R5 (``make clock-check``) drives the clock ports through
the board's BUFx4_ASAP7_75t_R, and read 321.5 to 377.7 ps for clk_core at
SS.

Hold margin
-----------

The block's hold margin is the worst hold slack of its sign-off in run R5.
On this kit, hold paths inside a hardened block have read 4 to 6 ps worse in
flat timing at a top than in the block alone, so the top must allow 6 ps for
that loss.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - worst hold slack in the block, FF, both modes (sign-off, R5)
     - +5.6 ps
   * - loss in flat timing at a top
     - 4 to 6 ps
   * - worst hold slack in the block, expected in flat timing at the top
     - +1.6 to -0.4 ps

The block's margin does not cover the whole loss, and the models hold only
the port arcs, so hold inside the block must be judged in flat timing at FF
with ``csi_engine.v`` and ``csi_engine.spef`` read under the block's
instance. A path inside the block that reads below 0 ps there goes back to
the block for a hold fix, since the top can't add cells inside it. The worst
path of R5 runs from u_ingest.stage_data[2] into the write data of raw
buffer 3.

No top has read these views yet, so neither the models nor the hold figure
have been checked against flat timing of a top.

Pins
----

.. image:: floorplan.png
   :width: 900

The picture is the placement of run R5 (``make doc/floorplan.png``), with
each standard cell coloured by its unit, the SRAM macros outlined, the
keep-out hatched and the signal pins marked on their edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - est_tvalid, est_tready, est_tdata, est_tlast
   * - east
     - rpt_tvalid, rpt_tready, rpt_tdata, rpt_tlast
   * - north, east part
     - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
   * - north, west part
     - scan_en, scan_mode, scan_in, scan_out
   * - south
     - clk_core (at mid-width), clk_ctrl, rst_core_n, rst_ctrl_n

Signal pins are on M4 (east and west edges) and M5 (north and south
edges). Signals inside the block use M2 to M7, so the top may route over it
on M8 and M9 only where the grid leaves tracks.

Budgets at the ports
--------------------

Every input goes to a flop and every output comes from a flop. The block
meets its side of these budgets, counted from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``est_*``
     - clk_core
     - 360 ps each way
   * - ``rpt_*``
     - clk_core
     - 445 ps each way
   * - ``reg_*``
     - clk_ctrl
     - 1.8 ns each way
   * - ``scan_*`` (shift mode)
     - both at 100 MHz
     - 2.0 ns each way

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output as
loaded with 5 fF. rst_core_n and rst_ctrl_n are asynchronous and enter
through two-flop synchronizers. In the functional mode scan_en and
scan_mode must be held at 0.

Power
-----

The block has one supply pair, VDD and VSS. Its own grid has M1 and M2
rails and straps up to M7. The modem grid's M8 and M9 straps are drawn over
the block, 1.6 um wide at a 20 um pitch, with VDD and VSS alternating, and
are the block's supply pins. The modem must feed them from bumps on M9 no
more than 40 um apart on each rail, the VSS bumps offset by half a pitch in
both directions, with pads of 16 um. Sign-off analyses the static drop with
exactly these feed points (``signoff/csi_engine.power.toml``, written by
``scripts/feed_points.py`` from the routed layout). The block's own drop is
held to the specification's 3% per rail. In a hierarchy the drops of the
levels add, so the top's share of the supply budget must leave room for the
block's figure in the README.

The keep-out of the thermal and process monitor (30 x 24 um, centered at 60%
of the core width and at mid-height) has no cells, no rails and no wires on
M1 to M4. The monitor's own wiring may use M1 to M4 there.

Test
----

The block has full scan: 32 chains, chain 31 on clk_ctrl and chains 0 to 30
on clk_core, stitched by placement. scan_in[i] and scan_out[i] are the ends
of chain i. In the shift mode both clocks run at 100 MHz with scan_en and
scan_mode at 1. The flops are ASAP7 SDFH cells, which have only an inverted
output, so a chain may invert at each stage; the order and the polarity of
each chain are written by the flow to ``build/csi_engine/scan/chains.tsv``,
and for the ECO revision by its stage to ``build/eco/csi_engine/scan/chains.tsv``.
The clk_core chains hold 1,127 or 1,128 flops in the base revision and
1,129 or 1,130 in the ECO revision, whose stage rebalances them (run R11);
chain 31 holds 453 in the base revision and 469 in the ECO revision. The order within the chains differs between the
revisions, so a tester takes each revision's own chain file.
The SRAM macros are not scanned.

The 1,200 MHz grade
-------------------

The 1,200 MHz grade (`spec.rst <spec.rst>`__, The 1,200 MHz grade) has the
same ports, pins, outline, keep-out and macros as release 1.0, so either
grade takes the same place on the top; sign-off's frozen check found no
change of pin, pin order or outline against the 1,120 MHz base layout (run
R19). Its views are written by ``make views GRADE=1200`` and ``make
eco-views GRADE=1200`` into ``build/csi_engine_1200/views/`` and
``build/eco_1200/csi_engine/views/`` under the names
``csi_engine_1200.*`` (for example ``csi_engine_1200_func_SS.lib``), with
the grade's constraints, whose clk_core period is 833.333 ps and whose
crossings and reset inputs are bounded by that period.

The views of the R18 layouts, at a 20 ps edge at the pin and the same in
both modes (``make views GRADE=1200``, which checks them):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion, base
     - clk_core insertion, ECO
     - clk_ctrl insertion, base
     - clk_core minimum period, base and ECO
   * - SS
     - 325.4 to 375.6 ps
     - 326.1 to 376.5 ps
     - 260.9 to 281.5 ps
     - 822.7 and 825.6 ps
   * - TT
     - 244.5 to 279.8 ps
     - 245.1 to 280.4 ps
     - 198.2 to 212.0 ps
     - 590.6 ps
   * - FF
     - 196.8 to 225.7 ps
     - 196.9 to 226.3 ps
     - 161.6 to 173.2 ps
     - 482.7 and 482.2 ps

Against release 1.0's views at SS, the grade's latest clk_core path is
6.2 ps later in the base (375.6 against 369.4 ps) and 2.6 ps later in the
ECO (376.5 against 373.9 ps), and its earliest 10.5 and 11.2 ps later
(325.4 and 326.1 against 314.9 ps). The functional clock-to-output times are 450.1 to 811.6 ps
at SS and 262.4 to 446.0 ps at FF (base). The grade's worst hold at FF is
+4.1 ps in sign-off (R19), against release 1.0's +5.6 ps.

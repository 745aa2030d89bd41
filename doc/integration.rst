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
views of run R21 (the ECO layout of 387 cells with balanced scan chains,
``make eco-views``) carry these clock tree paths at a 20 ps edge at the pin,
the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core min
     - clk_core max
     - clk_ctrl min
     - clk_ctrl max
   * - SS
     - 344.1 ps
     - 398.9 ps
     - 245.0 ps
     - 270.6 ps
   * - TT
     - 259.5 ps
     - 301.3 ps
     - 186.0 ps
     - 202.8 ps
   * - FF
     - 211.1 ps
     - 246.5 ps
     - 150.9 ps
     - 163.3 ps

The latest clk_core paths are 0.6 to 1.2 ps longer than the base's and the
earliest 0.3 to 0.5 ps, so a top balanced to one revision's views sees at
most 1.2 ps of difference from the other. (On release 1.0's base layout,
whose latest clk_core path read 369.4 ps at SS, the views of the R8 ECO
layout, whose new registers sat up to 86 um from their leaves, read
382.9 ps; those of R9 and R10, 374.1 ps.) The ranges of the functional
clock-to-output times of the ECO views (Views, below) are within 14.0 ps of
the base's, the most at scan_out[12], which the functional mode does not
use, and single arcs differ by more. At SS est_tready is 50.9 ps later
(700.2 against 649.3 ps) and reg_ack 69.5 ps (619.8 against 550.3 ps), and
at FF 24.6 and 31.3 ps, so a top must time each revision with its own
views.

The ECO layout's worst hold slack in its sign-off of run R21 is +3.6 ps at
FF, on the base's own path, so the hold margin below is that of both
revisions.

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
FF than at TT. The functional clock-to-output times of the views of run
R21, at a 20 ps clock edge and 5 fF:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core, base
     - clk_core, ECO
     - clk_ctrl, base
     - clk_ctrl, ECO
   * - SS
     - 490.9 to 844.5 ps
     - 492.0 to 858.5 ps
     - 482.9 to 687.6 ps
     - 484.3 to 688.0 ps
   * - TT
     - 357.1 to 596.3 ps
     - 357.9 to 605.9 ps
     - 338.0 to 474.8 ps
     - 338.6 to 475.1 ps
   * - FF
     - 281.6 to 456.4 ps
     - 282.2 to 462.9 ps
     - 256.1 to 353.0 ps
     - 256.4 to 354.2 ps

The latest clk_core arcs are those of scan_out (scan_out[12]), which the
functional mode does not use. The latest of the other clk_core outputs is
est_tready, 649.3 ps at SS and 389.4 ps at FF in the base.

Clock insertion delay
---------------------

The models carry the insertion delay of each clock from its pin to the
register clock pins. The figures below are the models' earliest and latest
clock tree paths at a 20 ps edge at the pin, without derates, read from the
views of the R21 layout (``build/csi_engine``). They are the same in both
modes. The modem's tree balances against them.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core min
     - clk_core max
     - clk_ctrl min
     - clk_ctrl max
   * - SS
     - 343.6 ps
     - 397.7 ps
     - 244.7 ps
     - 268.2 ps
   * - TT
     - 259.1 ps
     - 300.5 ps
     - 185.8 ps
     - 200.7 ps
   * - FF
     - 210.8 ps
     - 245.9 ps
     - 150.7 ps
     - 161.9 ps

The models give the delay as a table over the edge rate at the pin. The
clock check of run R21 (``make clock-check``) drives the clock ports through
the board's BUFx4_ASAP7_75t_R, and read 349.4 to 405.2 ps for clk_core at
SS, 38.7 to 45.0 ps later than the layout of run R20.

Hold margin
-----------

The block's hold margin is the worst hold slack of its sign-off in run R21.
On this kit, hold paths inside a hardened block have read 4 to 6 ps worse in
flat timing at a top than in the block alone, so the top must allow 6 ps for
that loss.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - worst hold slack in the block, FF, both modes (sign-off, R21)
     - +3.2 ps
   * - loss in flat timing at a top
     - 4 to 6 ps
   * - worst hold slack in the block, expected in flat timing at the top
     - -0.8 to -2.8 ps

The block's margin does not cover that loss, so flat timing at a top can
read hold misses of up to about 3 ps inside the block; and the models hold
only the port arcs. Hold inside the block must therefore be judged in flat
timing at FF with ``csi_engine.v`` and ``csi_engine.spef`` read under the
block's instance. A path inside the block that reads below 0 ps there goes
back to the block for a hold fix, since the top can't add cells inside it.
The worst path of R21 runs from u_ingest.stage_data[106] into the write
data of raw buffer 1; the paths into the raw buffers' write data are the
ones to watch. A repair of the block's hold to 8 ps on the extracted wires
(run R21) broke the slew limit at one buffer and was not kept.

No top has read these views yet, so neither the models nor the hold figure
have been checked against flat timing of a top.

Pins
----

.. image:: floorplan.png
   :width: 900

The picture is the placement of run R21 (``make doc/floorplan.png``), with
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

Every input goes to a flop, and every output but est_tready comes from a
flop (est_tready passes one gate after the core reset's synchronizer). The
block meets its side of these budgets, counted from the mean clock arrival
at the port registers.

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
1,129 or 1,130 in the ECO revision, whose stage rebalances them (run R21);
chain 31 holds 453 in the base revision and 469 in the ECO revision. The order within the chains differs between the
revisions, so a tester takes each revision's own chain file.
The SRAM macros are not scanned.

The 1,200 MHz grade
-------------------

The 1,200 MHz grade (`spec.rst <spec.rst>`__, The 1,200 MHz grade) has the
same ports, pins, outline, keep-out and macros as release 1.0, so either
grade takes the same place on the top; sign-off's frozen check found no
change of pin, pin order or outline against the 1,120 MHz base layout (run
R21). Its views are written by ``make views GRADE=1200`` and ``make
eco-views GRADE=1200`` into ``build/csi_engine_1200/views/`` and
``build/eco_1200/csi_engine/views/`` under the names
``csi_engine_1200.*`` (for example ``csi_engine_1200_func_SS.lib``), with
the grade's constraints, whose clk_core period is 833.333 ps and whose
crossings and reset inputs are bounded by that period.

The views of the R21 layouts, at a 20 ps edge at the pin (``make views
GRADE=1200``, which checks them), have the same clock tree paths in both
modes. The minimum periods are the functional mode's.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion, base
     - clk_core insertion, ECO
     - clk_ctrl insertion, base
     - clk_core minimum period, base and ECO
   * - SS
     - 326.3 to 368.1 ps
     - 327.1 to 368.8 ps
     - 218.1 to 237.8 ps
     - 821.9 and 821.9 ps
   * - TT
     - 243.3 to 276.1 ps
     - 243.9 to 276.1 ps
     - 166.2 to 180.7 ps
     - 596.5 and 596.4 ps
   * - FF
     - 196.0 to 223.4 ps
     - 196.5 to 223.4 ps
     - 136.0 to 148.8 ps
     - 510.7 and 510.3 ps

The minimum period at SS of both revisions leaves 11.4 ps of the
833.333 ps period, as their worst setup paths do in the router's timing
(+11.4 ps). Against the 1,120 MHz grade's views of run R21 at SS, the
grade's latest clk_core path is 29.6 ps earlier in the base (368.1 against
397.7 ps) and 30.1 ps earlier in the ECO (368.8 against 398.9 ps), and its
earliest 17.3 and 17.0 ps earlier (326.3 and 327.1 against 343.6 and
344.1 ps). The base's functional clock-to-output times are 502.3 to
814.9 ps (clk_core) and 450.9 to 656.0 ps (clk_ctrl) at SS, and 283.6 to
435.2 ps and 238.7 to 339.2 ps at FF. The grade's worst hold at FF in
sign-off (R21) is +4.0 ps in both modes in the base and +4.3 ps in the
ECO, from u_projection.bank_data_q[53] into a coefficient bank's write
data, against the 1,120 MHz grade's +3.2 ps; the Hold margin section
applies to it as well.

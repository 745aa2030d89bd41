Integration notes
=================

The CSI engine is delivered as one hard block (``csi_engine``) for the modem
top. Its ports and registers are in :doc:`interface`, its floorplan in
:doc:`spec`.

Views
-----

``make views`` writes the hand-off views of a routed layout into
``build/csi_engine/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``csi_engine.gds``
   * - abstract
     - ``csi_engine.lef``
   * - timing models
     - ``csi_engine_SS.lib``, ``csi_engine_TT.lib``, ``csi_engine_FF.lib``
   * - netlist
     - ``csi_engine.v``
   * - parasitics
     - ``csi_engine.spef``
   * - constraints
     - ``csi_engine_func.sdc`` (as written by the router), and
       ``constraints/csi_engine_func.sdc`` and
       ``constraints/csi_engine_shift.sdc`` of the block

Each timing model is written in a session that loads only its own corner,
and from constraints without the board drivers, which the top supplies. The
SRAM views of the kit are typical only, so every model's arcs through the
macros are estimates.

Pins
----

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
   * - est_
     - clk_core
     - 360 ps each way
   * - rpt_
     - clk_core
     - 445 ps each way
   * - reg_
     - clk_ctrl
     - 1.8 ns each way
   * - scan_ (shift mode)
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
each chain are written by the flow to ``build/csi_engine/scan/chains.tsv``.
The SRAM macros are not scanned.

R18: the 1,200 MHz base on release 1.0's pins, and the trial ECO before the freeze
==================================================================================

What was run
------------

``make GRADE=1200 flow eco-layout eco-count`` (CPUS=0-7, THREADS=8), 11:32 to
11:49 on 2026-12-26, then ``make GRADE=1200 loop-slack target-slack`` on the
base and ``make GRADE=1200 eco-loop-slack`` on the trial ECO layout. Before
it, the floorplan stage alone in a scratch folder: its pins, read back from
the DEF by ``scripts/pin_places.py``, were the same as release 1.0's in all
351.

What changed against R17
------------------------

The floorplan places every pin from ``flow/pins_release_1.0.tsv``, which
``scripts/pin_places.py`` wrote from release 1.0's base DEF (md5
46697ec5...), instead of running the pin placer.

Base
----

The step on the extracted wires found +7.8 ps of hold against its 5 ps
margin and added nothing. Router's timing on the extracted wires
(``make target-slack``; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup
     - Hold
   * - clk_core
     - +10.7 ps (``u_quantizer.product_ii[1][26]``)
     - +7.4 ps (``stage_data[75]`` to a raw buffer's ``wd_in[75]``)
   * - clk_ctrl
     - +1,591.9 ps
     - +16.6 ps
   * - ``est_`` inputs; ``est_tready``
     - +41.0; +154.2 ps
     - +30.4; +86.9 ps
   * - ``rpt_tready``; ``rpt_`` outputs
     - +24.0; +142.0 ps
     - +24.9; +25.1 ps
   * - ``reg_`` inputs; outputs
     - +1,773.3; +1,591.9 ps
     - +16.6; +83.2 ps
   * - scan shift paths, register to SI (shift mode, 10 ns)
     - +9,547.2 ps
     - +8.6 ps
   * - ``scan_in``; ``scan_out`` (shift mode)
     - +7,480.2; +7,436.7 ps
     - +20.3; +96.0 ps
   * - crossings, core to control; control to core (833.333 ps)
     - +549.4; +597.5 ps
     - not timed (false path)

loop-slack: P1 +21.4, P2 +19.0, P3 +50.5, P4 +450.3, P5 +316.4, P6 +21.4,
eligibility flops +85.7, energy store inputs +45.1 ps. 132,497 cells, 12.0%
SLVT, 74 congested edges, no DRC.

Trial ECO
---------

.. code-block:: text

   spare gates used 3
   border 17|16: no swap moves -38 flops (294 crossover points within 5 um)
   new links 120, spread 1, longest reach used 10 um
   worst hold slack of a balancing link 9.0 ps at u_ingest.captured\[23\]$_DFFE_PP_/SI
   eco cells 400 (limit 400)
   cells_added 400, cells_resized 0, cells_moved 0: ECO COUNT PASS

The ECO stage's timing after extraction: setup +7.7 ps, hold +7.6 ps.
eco-loop-slack: the budget register in P4 (``budget_left``) +17.7 ps, the P5
flags +88.3 ps, the eligibility flops in P6 +78.3 ps, P6 +7.7 ps
(``u_pursuit.score[23]``), the energy store inputs +43.9 ps.

The count reaches the limit: release 1.0's ECO took 7 spare gates, this one
3, since fewer spares lie within 20 um of the gates that the patch needs on
this placement. The buffers for the patch's loads are the base's, so none of
the 400 went to them. The budget path in P4 has +17.7 ps, where release
1.0's plan foresaw about -4 ps at this period without the base's buffer.

The base of R18 is frozen: its whole sign-off is run R19.

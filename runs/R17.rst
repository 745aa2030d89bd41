R17: hold repair on the extracted wires, wider scan balancing, and a trial ECO of 399 cells
===========================================================================================

What was run
------------

``make GRADE=1200 flow eco-layout eco-count`` (CPUS=0-7, THREADS=8), 11:09 to
11:30 on 2026-12-26, then ``make GRADE=1200 loop-slack``, ``make GRADE=1200
target-slack`` and ``make GRADE=1200 grade-frozen`` (sign-off's frozen check
alone, against the 1,120 MHz base layout).

What changed against R16
------------------------

* ``HOLD_MARGIN`` back to release 1.0's 6 ps; after routing, hold is
  repaired on the extracted wires to 5 ps (``EXTRACTED_HOLD_MARGIN``, a
  step of ``flow/6_route.tcl`` that the 1,120 MHz grade leaves out).
* ``flow/chain_balance.py`` tries a border that has no swap at 5 um again
  at 10 and 15 um.

Base
----

The step on the extracted wires found -5.6 ps (with scan_en free, as the
flow repairs), added 41 hold buffers and routed them, and left +7.5 ps.
The router's final timing in the functional mode: setup +15.7 ps, hold
+4.2 ps at FF, 133,216 cells, 13.8% SLVT, 43 congested edges, no DRC.
loop-slack: P1 +29.8, P2 +29.9, P3 +80.5, P4 +438.5, P5 +355.6, P6 +30.0,
eligibility flops +60.7, energy store inputs +35.5 ps.

Trial ECO
---------

The balancing needed 10 um at two borders (19|18 and 17|16) and ended with
every clk_core chain at 1,129 or 1,130 flops; its worst new link has
+17.3 ps of hold. The count:

.. code-block:: text

   cells_added 399
   cells_resized 0
   cells_moved 0
   eco_cells 399 (limit 400)

The ECO stage's own timing after extraction: setup +11.0 ps, hold +3.8 ps.

The pins
--------

Sign-off's frozen check against the 1,120 MHz base layout failed:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed, 314 s
           fail pins: 289 changes: est_tdata[0] (was M4 0.0 105.216 0.084 105.24, is M4 0.0 90.72 0.084 90.744), ...
           fail pin_order: 271 changes: ...

The outline passed; the pin placer, driven by the grade's own netlist, put
289 of the 351 pins elsewhere on their edges. The grade now places every
pin where release 1.0's base layout has it (``PIN_PLACES``, run R18).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS setup (ps)
     - TNS setup (ps)
     - Hold (ps)
     - Overflow (gcell edges)
     - DRC
     - Cell area (um2)
   * - R1, K = 12
     - feb942a before commit, flow under development
     - routed, flow timing and sign-off slack
     - +11.1 (flow), +20.5 (sign-off)
     - 0
     - -20.5 (shift, scan_in)
     - congested edges with free tracks
     - 0
     - 24,782 (synthesis)
   * - R2, K = 8
     - eb38658, 7452cb1
     - whole sign-off
     - +17.1 (flow), +24.2 (sign-off)
     - 0
     - -2.7 (shift, rst_core_n)
     - 54 congested edges with free tracks
     - 0
     - 23,217 (sign-off)

   * - R3, K = 8
     - eb38658, 48621e8
     - whole sign-off
     - +16.9 (flow), +28.5 (sign-off)
     - 0
     - +5.9 (all modes and corners)
     - 48 congested edges with free tracks
     - 0
     - 23,207 (sign-off)
   * - R4, K = 8
     - eb38658, 4b44eb6
     - whole sign-off
     - +19.6 (flow), +28.9 (sign-off)
     - 0
     - +2.2 (all modes and corners)
     - 22 congested edges with free tracks
     - 0 (router), 69 (sign-off deck, M7 width)
     - 23,211 (sign-off)
   * - R5, K = 8
     - eb38658, 028e0f1
     - signed off
     - +26.7 (flow), +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - 56 congested edges with free tracks
     - 0
     - 23,221 (sign-off)
   * - R6, ECO
     - eb38658 and eco/, ECO stage under development
     - ECO stage, five attempts on R5's database
     - +26.7 (stage's extraction, attempt 4)
     - 0
     - +6.5 (stage)
     - incremental, 0
     - 0
     - 386 to 597 cells added (see record)
   * - R7, base
     - eb38658, 1cb7b58 (clean checkout)
     - make signoff, signed off
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - as R5
     - 0
     - 23,221 (sign-off)
   * - R7, ECO
     - eb38658 and eco/, 2ed3955
     - make signoff, whole sign-off, not signed off
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - incremental, 0
     - 0
     - 23,287 (sign-off), 398 cells added
   * - R8, base
     - eb38658, 7948c07 (clean checkout)
     - make signoff, signed off
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - as R5
     - 0
     - 23,221 (sign-off)
   * - R8, ECO
     - eb38658 and eco/, 7948c07 (clean checkout)
     - make signoff, whole sign-off, not signed off (clocks)
     - +33.3 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - incremental, 0
     - 0
     - 23,287 (sign-off), 399 cells
   * - R9, ECO
     - eb38658 and eco/, 6018d43 (working build)
     - whole sign-off, not signed off (rtl, listed as a fault of the check)
     - +35.9 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - incremental, 0
     - 0
     - 23,287 (sign-off), 400 cells
   * - R10, base
     - eb38658, 87bcd9c (clean checkout)
     - make signoff, signed off
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - as R5
     - 0
     - 23,221 (sign-off)
   * - R10, ECO
     - eb38658 and eco/, 87bcd9c (clean checkout)
     - make signoff, SIGNOFF OPEN (rtl, listed as a fault of the check)
     - +35.9 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - incremental, 0
     - 0
     - 23,287 (sign-off), 400 cells
   * - R11, ECO
     - eb38658 and eco/, b7ee11c (working build)
     - whole sign-off, SIGNOFF PASS with 30 checks
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - incremental, 0
     - 0
     - 23,288 (sign-off), 397 cells
   * - R12, base
     - eb38658, 332a46f (clean checkout)
     - make signoff, signed off
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - as R5
     - 0
     - 23,221 (sign-off)
   * - R12, ECO
     - eb38658 and eco/, 332a46f (clean checkout)
     - make signoff, signed off
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - incremental, 0
     - 0
     - 23,288 (sign-off), 397 cells
   * - R13, base
     - eb38658, c073002 (clean checkout)
     - make release, released
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - as R5
     - 0
     - 23,221 (sign-off)
   * - R13, ECO
     - eb38658 and eco/, c073002 (clean checkout)
     - make release, released
     - +36.1 (sign-off)
     - 0
     - +5.6 (all modes and corners)
     - incremental, 0
     - 0
     - 23,288 (sign-off), 397 cells
   * - R14, 1,200 MHz base
     - eb38658, 49d50ca's flow at GRADE=1200
     - routed, router's timing; placed slack by class
     - +15.5 (router)
     - 0
     - +2.1 (router, FF)
     - 26 congested edges
     - 0
     - 19,687 (synthesis)
   * - R15, 1,200 MHz base
     - eb38658, R14 and buffers for the ECO's loads
     - routed, router's timing
     - +15.7 (router)
     - 0
     - +0.1 (router, FF)
     - 43 congested edges
     - 0
     - 133,175 cells
   * - R16, 1,200 MHz base and trial ECO
     - eb38658, R15 and a hold margin of 12 ps
     - routed; ECO stopped in scan balancing
     - +14.0 (router)
     - 0
     - +0.8 (router, FF)
     - 21 congested edges
     - 0
     - 133,830 cells
   * - R17, 1,200 MHz base and trial ECO
     - eb38658, hold repair on extracted wires, wider balancing
     - routed; trial ECO routed
     - +15.7 (router)
     - 0
     - +4.2 (router, FF)
     - 43 congested edges
     - 0
     - 133,216 cells; ECO 399 cells
   * - R18, 1,200 MHz base and trial ECO
     - eb38658, R17 and release 1.0's pins
     - routed; trial ECO routed; base frozen
     - +10.7 (router)
     - 0
     - +7.4 (router, FF)
     - 74 congested edges
     - 0
     - 132,497 cells; ECO 400 cells
   * - R19, 1,200 MHz base
     - eb38658, 929ec51's flow (R18's layout)
     - whole sign-off, recorded
     - +16.7 (sign-off)
     - 0
     - +4.1 (FF, both modes)
     - 74 congested edges
     - 0
     - 23,542 (sign-off)
   * - R19, 1,200 MHz ECO
     - eb38658 and eco/, R18's ECO layout
     - whole sign-off, recorded
     - +15.1 (sign-off)
     - 0
     - +4.5 (FF, both modes)
     - incremental, 0
     - 0
     - 23,608 (sign-off), 400 cells
   * - R20, 1,120 MHz base
     - d645996, 91fd1e9 and 12cd6a8
     - whole sign-off, recorded (rtl listed)
     - +19.7 (flow), +29.4 (sign-off)
     - 0
     - +6.9 (FF, both modes)
     - 49 congested edges
     - 0
     - 23,316 (sign-off)
   * - R20, 1,120 MHz ECO
     - d645996 and eco/, R20's base
     - whole sign-off, recorded
     - +19.7 (flow), +29.4 (sign-off)
     - 0
     - +6.9 (FF, both modes)
     - incremental, 0
     - 0
     - 23,380 (sign-off), 384 cells
   * - R20, 1,200 MHz base
     - d645996, 91fd1e9 and 12cd6a8
     - whole sign-off, recorded (rtl listed)
     - +13.9 (flow), +23.9 (sign-off)
     - 0
     - +6.7 (FF, shift), +8.5 (FF, func)
     - 49 congested edges
     - 0
     - 23,528 (sign-off)
   * - R20, 1,200 MHz ECO
     - d645996 and eco/, R20's base
     - whole sign-off, recorded (rtl listed)
     - +2.0 (flow), +10.7 (sign-off)
     - 0
     - +6.6 (FF, shift), +8.5 (FF, func)
     - incremental, 0
     - 0
     - 23,595 (sign-off), 396 cells
   * - R21, 1,120 MHz base
     - 596669f, flow of 9e37946
     - whole sign-off, recorded
     - +16.3 (flow), +24.9 (sign-off)
     - 0
     - +3.2 (FF, both modes)
     - 76 congested edges
     - 0
     - 23,317 (sign-off)
   * - R21, 1,120 MHz base, hold repaired to 8 ps (not kept)
     - 596669f, flow of 6df0012
     - whole sign-off: electrical failed
     - +16.3 (flow), +24.9 (sign-off)
     - 0
     - +9.8 (FF, both modes)
     - 76 congested edges
     - 0
     - 23,367 (sign-off)
   * - R21, 1,120 MHz ECO
     - 596669f and eco/, R21's base
     - whole sign-off, recorded
     - +16.3 (flow), +24.9 (sign-off)
     - 0
     - +3.6 (FF, both modes)
     - incremental, 0
     - 0
     - 23,382 (sign-off), 387 cells
   * - R21, 1,200 MHz base
     - 596669f
     - whole sign-off, recorded
     - +11.4 (flow), +19.4 (sign-off)
     - 0
     - +4.0 (FF, both modes)
     - 66 congested edges
     - 0
     - 23,746 (sign-off)
   * - R21, 1,200 MHz ECO
     - 596669f and eco/, R21's base
     - whole sign-off, recorded
     - +11.4 (flow), +19.4 (sign-off)
     - 0
     - +4.3 (FF, both modes)
     - incremental, 0
     - 0
     - 23,811 (sign-off), 388 cells

R2 is the first whole sign-off: 25 checks passed, and structure, crossings,
slack and record failed (``signoff/pending``). Power was 186.75 mW on the
workload, and ir, drc, lvs, equiv, rtl, gatesim, clocks and electrical
passed (``R2.rst``). R3 passed every check but IR, which read 3.61% on VSS
with the modem's feed points (``R3.rst``). R4 passed IR with wider M6 and M7
straps, and failed DRC on the M7 width and the RTL comparison
(``R4.rst``). R5, with M7 at half the pitch instead, is signed off:
SIGNOFF PASS with 29 checks passed (``R5.rst``).
R6 built the ECO stage; equivalence caught a logic error in its fourth
attempt (``R6.rst``). R7 is ``make signoff`` from a clean checkout: the base
revision passed again, and the ECO revision passed 24 checks and failed
coverage, mutants, rtl, clocks and electrical (``R7.rst``).
R8 is ``make signoff`` from a clean checkout again: the base revision is
signed off a third time, and the ECO revision passed 29 of 30 checks, with
clock slew over the limit at two leaves, and its routed netlist is
cycle-exact in all 18 runs (``R8.rst``). R9 is the whole sign-off of the ECO layout with
its new registers near their clock leaves: 29 of 30, and the RTL
comparison failed as in R7 where R8 passed it (``R9.rst``).
R10 is ``make signoff`` from a clean checkout of the commit with R9's ECO
stage: the base revision is signed off a fourth time, and the ECO
revision's whole sign-off ended SIGNOFF OPEN, 29 of 30 with the RTL
comparison failing on its listed item, on a layout identical to R9's
(``R10.rst``).
R11 balances the ECO's scan chains in its stage by segment swaps between
neighbouring stripes (chains of 1,129 to 1,130 flops, 120 new links, no
cell); the ECO layout of 397 cells ended its whole sign-off SIGNOFF PASS
with 30 checks, the RTL comparison included (``R11.rst``).
R12 is ``make signoff`` from a clean checkout of the commit with R11's ECO
stage: both revisions ended their whole sign-off SIGNOFF PASS with 30
checks, on layouts identical to R10's base and R11's ECO (``R12.rst``).
R13 is ``make release`` from a clean checkout of commit c073002, release
1.0: both revisions ended their whole sign-off at the release bars in
SIGNOFF PASS with 30 checks, on layouts identical to R12's (``R13.rst``).
R14 to R18 build the 1,200 MHz grade on release 1.0's RTL and floorplan:
the first layout with release 1.0's settings met setup on the router's
timing (``R14.rst``); the base then got buffers for the ECO's loads
(``R15.rst``), a hold margin of 12 ps that did not reach an SRAM input
(``R16.rst``), hold repair on the extracted wires and wider scan balancing
(``R17.rst``), and release 1.0's pins (``R18.rst``), where the trial ECO
took 400 of 400 cells and the base was frozen.
R19 is the whole sign-off of both revisions of the 1,200 MHz grade on
R18's layouts, with their figures recorded for the first time: SIGNOFF PASS
with 30 checks (base) and 29 (ECO) (``R19.rst``).
R20 lays out all four layouts again after est_tready was held low by the
core reset's synchronizer, with both grades' pins placed from release 1.0's
layout and the route stage's hold check reading the extracted parasitics
at both corners: the 1,120 MHz ECO ended SIGNOFF PASS with 29
checks (384 cells), and both bases and the 1,200 MHz ECO (396 cells) failed
only the RTL comparison, a listed fault of the check, with their routed
netlists proved equivalent and cycle-exact (``R20.rst``).
R21 gives the RTL's arrays with two unpacked dimensions one, after which
sign-off's RTL comparison passed on all four layouts, and lays them out
again: all four ended their whole sign-off in SIGNOFF PASS (29 checks, 30
for the 1,200 MHz base; 387 and 388 ECO cells). Hold repair to 8 ps on the
extracted wires of the 1,120 MHz base failed the slew limit at one buffer
and was not kept, so hold stays at +3.2 to +4.3 ps (``R21.rst``).

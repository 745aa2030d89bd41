CSI engine specification
========================

The CSI engine (``csi_engine``) turns the channel estimates of up to four
transmission points into one port-selection CSI report for the UCI encoder.
Each point sends beamformed CSI-RS on 32 ports, seen on 4 receive antennas
over 16 subbands. The engine ranks the ports of each point, projects the
strongest onto 8 DFT frequency bases, and greedily selects ports and bases
for every subset of two or more points. It keeps the best subset after a
per-point penalty, and codes amplitudes, phases and bitmaps into a 64-bit
stream. It is one flat block on ASAP7 with about 80,000 standard cells and 24
SRAM macros, and it sustains one report every 2,560 core cycles at 1.12 GHz.

The ports and registers are specified in `interface.rst <interface.rst>`__. This document
gives the arithmetic, the units, the clocks and resets, the floorplan and the
budgets. The reference model (``model/csi_model.py``) implements the
arithmetic below bit for bit.

Parameters and names
--------------------

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Value
   * - K
     - candidate depth, ports kept per point (``CANDIDATES``)
     - 8 (12 planned, 8 to 14 accepted)
   * - q
     - point
     - 0 to 3
   * - r
     - receive antenna
     - 0 to 3
   * - p
     - port of a point
     - 0 to 31
   * - s
     - subband
     - 0 to 15
   * - j
     - candidate, in ascending port order
     - 0 to K-1
   * - b
     - basis
     - 0 to 7
   * - l
     - layer
     - 0 to rank-1

Signed values are two's complement. ``x >>> n`` is an arithmetic shift
right, which rounds toward minus infinity. ``sat16(x)`` clamps ``x`` to the
range -32768 to 32767.

Normal operation
----------------

Settings
~~~~~~~~

Software writes the staged settings through the register port and then
writes the commit bit. The staged set then crosses to the core as a whole
and becomes the active set. Ingest captures the active set at the first beat
of each report into the report's record, which travels with the report
through every unit. A report never uses settings captured for another report.

.. list-table::
   :header-rows: 1

   * - Setting
     - Width
     - Range
     - Default
   * - point_enable
     - 4
     - two or more points
     - 1111
   * - rank
     - 1 (rank minus 1)
     - 1 or 2
     - 1
   * - port_limit
     - 4
     - 1 to 8
     - 8
   * - basis_limit
     - 3
     - 1 to 4
     - 4
   * - basis_offset
     - 4
     - 0 to 15
     - 0
   * - scale_shift
     - 4
     - 0 to 15
     - 0
   * - penalty
     - 20
     - unsigned
     - 0
   * - weight[l][r]
     - 8 + 8
     - signed I and Q, 64 is 1.0
     - I 64 and Q 0 where r = l, else 0

Beats
~~~~~

A report is a sequence of 128-bit beats on the estimate stream. Enabled
points come in ascending order, then ports 0 to 31, then subbands 0 to 15, so
a report has 512 beats for each enabled point. ``est_tlast`` marks the last
beat. A beat holds antenna r's I in bits ``32r+15:32r`` and its Q in bits
``32r+31:32r+16``, each a signed 16-bit value h.

Ranking
~~~~~~~

The power of a beat is the sum over the four antennas of ``hI[15:8]`` squared
plus ``hQ[15:8]`` squared, where the upper bytes are signed. The power of a
port is the sum of its 16 beats (22 bits). Ingest keeps the K strongest
ports of each point, ordered by power and then by ascending port number, so
that among equal powers the lower port number is kept. The kept ports,
sorted by port number, are the candidates j = 0 to K-1 of that point.

Projection
~~~~~~~~~~

For each candidate, antenna and basis, the coefficient is the sum over the
16 subbands of the channel times a DFT basis:

.. code-block:: text

   t      = ((b + basis_offset) * s) mod 16
   wI     = COS[t]
   wQ     = -SIN[t]
   pI     = hI * wI - hQ * wQ
   pQ     = hI * wQ + hQ * wI
   cI     = sum over s of (pI >>> 3)
   cQ     = sum over s of (pQ >>> 3)

COS and SIN are 16384 times the cosine and sine of ``2 pi t / 16``, rounded
to the nearest integer:

.. list-table::
   :header-rows: 1

   * - t
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - COS[t]
     - 16384
     - 15137
     - 11585
     - 6270
     - 0
     - -6270
     - -11585
     - -15137

``COS[t + 8] = -COS[t]`` and ``SIN[t] = COS[(t - 4) mod 16]``.

Precision. With ``|h| <= 32768 sqrt(2)`` and ``|w| <= 16384.2``, each product
is under 2^29.5 in magnitude, and after the shift by 3 under 2^26.5. Sixteen
of them sum to under 2^30.5, so a 32-bit signed accumulator cannot overflow.
The shift by 3 is the smallest that allows this. Every bit of the
accumulator is used later, since the scale shift reads from bit 1 upward.
The accumulator is therefore 32 bits for I and for Q, and a lane holds
32 x 2 x 32 = 2,048 accumulator bits.

A coefficient word holds cI in bits 31:0 and cQ in bits 63:32. It is written
to the coefficient bank of point q and antenna r at address
``{half, j[3:0], b[2:0]}``, where half is bit 0 of the report's sequence
number.

Scaling
~~~~~~~

Energy and quantizer read a coefficient part x (cI or cQ) through the
report's scale shift:

.. code-block:: text

   x' = sat16(x >>> (16 - scale_shift))

Energy
~~~~~~

The energy of atom (j, b) of a point is

.. code-block:: text

   S      = sum over r of (cI'[r] ^ 2 + cQ'[r] ^ 2)
   E(j,b) = min(S >> 16, 65535)

The row sum of candidate j is ``R(j) = sum over b of E(j,b)`` (19 bits),
and the column sum of basis b is ``C(b) = sum over j of E(j,b)`` (20 bits).
The energy store of each point (one fakeram7_64x256) holds, in the half of
the report's parity, these 256-bit words at address ``{half, w[4:0]}``:

.. list-table::
   :header-rows: 1

   * - w
     - Word
     - Contents
   * - j (0 to K-1)
     - row j
     - E(j,b) in bits ``16b+15:16b``; R(j) in bits 147:128; other bits 0
   * - 16 + b
     - column b
     - E(j,b) in bits ``16j+15:16j`` for j < K; other bits 0
   * - 24
     - column sums
     - C(b) in bits ``32b+19:32b``; other bits 0

Pursuit
~~~~~~~

Pursuit runs every subset of two or more enabled points, in ascending order
of the 4-bit point mask. Each subset starts with nothing selected. At each
point q of the subset it keeps a 20-bit gain for every candidate
(``gP[q][j]``) and every basis (``gB[q][b]``), starting from
``gP[q][j] = R(j)`` and ``gB[q][b] = C(b)``, and counts ``nP[q]`` and
``nB[q]`` of selected ports and bases.

A candidate is eligible when it is not selected and its point has fewer than
port_limit ports (for a port) or basis_limit bases (for a basis). A pick
takes the eligible candidate with the largest gain. Ties go to the lowest
point, then ports before bases, then the lowest index.

Picking port j at point q:

* adds ``gP[q][j]`` to the captured energy if ``nB[q] > 0``;
* sets ``gB[q][b] = E(j,b)`` for every b if ``nP[q] = 0``, and otherwise
  adds ``E(j,b)`` to ``gB[q][b]``;
* marks j selected and increments ``nP[q]``.

Picking basis b at point q is symmetric: it adds ``gB[q][b]`` to the captured
energy if ``nP[q] > 0``, replaces or adds column b (``E(j,b)`` for every j)
into ``gP[q][j]``, marks b selected and increments ``nB[q]``.

The captured energy is therefore exactly the sum of E over the selected
atoms. Gains of selected candidates keep being updated but are never
eligible. A subset ends when no candidate is eligible, which is after
``|m| x (port_limit + basis_limit)`` picks. Its score is the captured energy
minus penalty times the number of points in the subset, as a signed value.
The highest score is kept, and a tie keeps the earlier subset. With four
points, port_limit 8 and basis_limit 4, a report has 28 point-subsets and
336 picks.

Each pick takes exactly six core cycles, and picks never overlap.

Quantizer
~~~~~~~~~

The atoms of the best subset are listed in this order: points ascending,
then selected candidates ascending, then selected bases ascending. There are
at most 4 x 8 x 4 = 128. For each layer l below the rank and each atom, the
quantizer reads the four antennas' coefficients and applies the layer's
receive combiner:

.. code-block:: text

   xI = sat16((sum over r of (uI[l][r] * cI'[r] + uQ[l][r] * cQ'[r])) >>> 10)
   xQ = sat16((sum over r of (uI[l][r] * cQ'[r] - uQ[l][r] * cI'[r])) >>> 10)
   P  = xI ^ 2 + xQ ^ 2

The strongest atom of the layer is the first one in atom order with the
largest P, and Pmax is its P. Each atom then gets:

* an amplitude code A: 0 if P is 0 or ``64 P < Pmax``, otherwise the
  largest a from 1 to 7 with ``P * 2^(7-a) >= Pmax``. The strongest gets 7,
  and each step below it is 3 dB of power.
* a phase code from ``y = x * conj(x_strongest)``:

  .. code-block:: text

     yI = xI * xsI + xQ * xsQ
     yQ = xQ * xsI - xI * xsQ
     a  = |yI|,  b = |yQ|
     m  = 0 if 4096 b < 815 a
          1 else if 4096 b < 2737 a
          2 else if 4096 a > 2737 b
          3 else if 4096 a > 815 b
          4 otherwise
     phase = m         if yI >= 0 and yQ >= 0
             8 - m     if yI <  0 and yQ >= 0
             8 + m     if yI <  0 and yQ <  0
             (16 - m) mod 16 otherwise

  815 and 2737 are 4096 times tan(pi/16) and tan(3 pi/16), rounded. The
  rule above decides the code, which is the nearest 16-PSK phase (steps of
  22.5 degrees) except within the rounding of a boundary. The strongest atom
  gets phase 0.

The layer's bitmap marks the atoms whose amplitude code is not 0, and each
marked atom is coded as the byte ``{0, A[2:0], phase[3:0]}``.

Report
~~~~~~

A report is a sequence of 64-bit words, with ``rpt_tlast`` on the last.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - header
     - bits 3:0 best subset mask; 4 error; 5 rank minus 1; 15:8 number of
       atoms; 31:16 report sequence number; 63:32 best score (signed)
   * - ports 0-1
     - bits 31:0 port bitmap of point 0 (bit p for port p); 63:32 point 1
   * - ports 2-3
     - the same for points 2 and 3
   * - bases
     - bits ``8q+7:8q`` basis bitmap of point q; 35:32 basis_offset
   * - layer l
     - bits 6:0 strongest atom index; 15:8 number of coded atoms c
   * - bitmap l, low
     - atoms 0 to 63, atom i in bit i
   * - bitmap l, high
     - atoms 64 to 127
   * - codes l
     - ``ceil(c / 8)`` words; byte i of word w codes marked atom 8w + i;
       unused bytes 0

The four layer groups follow the header group once for each layer, so a
report has ``4 + sum over l of (3 + ceil(c_l / 8))`` words. Points outside
the best subset have zero bitmaps. The sequence number counts every report,
error reports included, from 0 after a core reset, and wraps at 65,536.

Errors
~~~~~~

A report whose ``est_tlast`` comes before its last expected beat is closed at
that beat. A report whose last expected beat has no ``est_tlast`` is closed
at that expected beat, and the beats after it are accepted and dropped up to
and including the next beat with ``est_tlast`` (the closing beat), so its
header can leave before the closing beat arrives. Either way the report
becomes a single header word with the error bit set, the mask, score and
atom count 0, and the rank of its record. It keeps its place in the order
of reports, and the error field of REPORTS (0x0013) counts it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Drives
   * - clk_core
     - 892.857 ps (1.12 GHz)
     - 30 ps and 8 ps
     - every datapath unit and all 24 macros
   * - clk_ctrl
     - 4 ns (250 MHz)
     - 120 ps and 8 ps
     - the register file and its side of the crossings

The two clocks are asynchronous. In the functional mode (``func``) scan_en
and scan_mode are 0. Either clock may be held low between register
transfers, outside a reset. The crossings (a commit and the counters)
complete once both run. In the scan shift mode (``shift``) both clocks run at
100 MHz with 30 ps and 8 ps of uncertainty, and scan_en and scan_mode are 1.
Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% on-chip variation. The SRAM macros have a typical view only,
so they carry a 10% derate and every figure that rests on them is an
estimate.

Each clock has its own active-low reset port. A two-flop synchronizer in the
domain samples the port for assertion as well as release, and the domain is
in reset while the synchronizer's output is active. Datapath flops have no
reset. Control flops use the synchronized reset synchronously, so every flop
can be a scan flop. Every clock gate's enable is ORed with its domain's
synchronized reset, so that every gate is open throughout a reset. In
scan_mode the synchronizer outputs follow the reset ports.

A core reset alone abandons every report in flight and holds est_tready and
rpt_tvalid low, from the edges that the interface gives under Resets. The
register file and its staged settings are kept, but the active set returns
to the defaults, and software must commit again before the next report if it
wants other settings. The report sequence number and the counts of REPORTS
restart at 0. A control reset alone returns the registers to their defaults
and holds reg_ack low. The core keeps its active settings and finishes its
reports. Data that crosses between the domains is held in transfer registers
with no reset, so a reset drops only a request, and a commit written just
before a control reset takes effect whole or not at all.

A reset must last at least 16 clk_ctrl cycles (64 ns, 72 clk_core cycles)
with both clocks running. The longest sequence it must clear is a four-phase
crossing cut in half: two cycles for the reset synchronizer, two to three
cycles of the other domain to see the request fall, and two to three cycles
for the acknowledge to fall back through the synchronizer, which is under 8
clk_ctrl cycles. Every control flop of the core clears on the first edge of
the synchronized reset, so the core needs only the synchronizer's two cycles
plus the status crossing (under 25 core cycles). The minimum length doubles
the larger of these.

Units
-----

Data flows west to east through ingest, projection, energy, pursuit and the
quantizer. A report record queue of four entries holds the settings and the
candidate port numbers of each report in flight, and each unit keeps its own
pointer into it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Work for one report (four points, K = 8)
     - Cycles
   * - Ingest
     - csi_ingest
     - accepts 2,048 beats, keeps the K strongest ports of each point
     - 2,048 at one beat a cycle
   * - Projection
     - csi_projection, K x csi_projection_lane
     - one complex multiply-accumulate a cycle in each lane
     - 512 a point
   * - Coefficient store
     - csi_coef_store
     - 16 banks, arbitration between projection, quantizer and energy
     -
   * - Energy
     - csi_energy
     - energy of every atom, written as rows and columns
     - about 16 K a point
   * - Pursuit
     - csi_pursuit
     - 11 subsets, 6 cycles a pick
     - at most 2,100
   * - Quantizer and report
     - csi_quantizer, csi_report
     - combiner, amplitude and phase codes, 64-bit stream
     - reads done within 300
   * - Registers
     - csi_regs, csi_settings_sync
     - register port, staged and active settings, status
     -

Common modules are csi_clock_gate (ICGx1_ASAP7_75t_R with its test enable on
scan_en), csi_sync, csi_reset_sync and one wrapper for each SRAM type. Every
unit has a clock gate that opens only while it has work.

Pipeline over reports
~~~~~~~~~~~~~~~~~~~~~

While ingest takes report N+1, projection and energy follow it point by
point, pursuit works on report N and the quantizer sends report N-1. Reports
N-1 and N+1 share a parity, so each half of the coefficient and energy stores
is released by its last reader:

* projection of a report's first projected point waits until the quantizer
  has released that half of the coefficient banks (report N-2 done);
* energy of a report's first point waits until pursuit has released that
  half of the energy store;
* ingest holds a point's first beat while projection of the previous
  report still reads that point's raw buffer, and a report's first beat
  while no record entry is free.

A held beat waits in ingest's input registers, a report's first beat with
its captured settings. est_tready falls up to two beats after the beat that
has to wait, and those beats wait in the input registers too. Every
report, an error report included, takes a record entry and passes through
every unit in order. A unit that has no work for a report (an error report)
passes it on and releases whatever half it holds. Ingest (2,048 cycles) and
pursuit (at most 2,100) are the slowest stages. The coefficient half is held
from projection of report N until the quantizer finishes it, which needs a
report period of about 2,390 cycles at K = 14 and about 2,350 at K = 12,
inside the 2,560-cycle budget.

Ingest
~~~~~~

Ingest sums each port's power over its 16 beats while it writes them into a
free slot of that point's raw buffer (fakeram_256x128, slot j at addresses
``16j`` to ``16j+15``, word s). Each raw buffer has K+1 slots, so there is
always a free slot for the incoming port. After the port's last beat the port
takes a candidate place if fewer than K are kept or if it is stronger than
the weakest kept candidate, whose slot becomes free. A slot map in flops
lists the kept candidates in ascending port order, and when the point ends
the port numbers are copied into the report's record.

Projection
~~~~~~~~~~

Lane j takes candidate j. For each subband it holds that beat in a two-entry
register and spends 32 cycles on the products for four antennas and eight
bases. The 32 accumulators of a lane rotate as a ring, so a lane has no
accumulator read multiplexer. Lanes start 8 cycles apart. In the last
subband each finished accumulator leaves the ring for the coefficient bank
of its antenna, and because of the 8-cycle offsets no bank takes more than
one write a cycle. A lane starts the next point as soon as it finishes, so
projection costs 512 cycles a point.

Coefficient store
~~~~~~~~~~~~~~~~~

The 16 coefficient banks are fakeram_256x64, one for each point and antenna.
Each has one port, so projection's writes come first, then the quantizer's
reads, then energy's reads. The quantizer and energy read the four banks of
a point in parallel, and a read waits while any bank of that point is
written.

Energy
~~~~~~

After projection finishes point q, energy reads that point's four banks in
parallel, one atom a cycle, and writes the row words, the column words and
the column-sum word. Energy writes give way to pursuit's reads, and a half is
written only after pursuit has released it.

Pursuit
~~~~~~~

Each point has its own group (csi_pursuit_point), placed beside that
point's energy store. It holds the copy of the first-pick gains, the K+8
working gains, the selection flags and counts, and its part of the search
for the largest gain. The loop is pipelined over exactly six cycles a pick,
and picks do not overlap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P1
     - eligibility joined to the gains, largest of each group of four
       entries of a point
   * - P2
     - largest of the group winners of each point
   * - P3
     - largest of the four point winners, energy store address and enable
   * - P4
     - store data of the winning point into that point's register (218 ps
       plus derate)
   * - P5
     - row or column selected: the gains that take it and whether they are
       replaced
   * - P6
     - gains added or replaced; selection flags, counts, captured energy
       and eligibility updated

Every level of the search (csi_pursuit_argmax) compares all pairs of its
entries at once. The entries of a point are ordered ports then bases, each
by index, and the points by number. A compared value is the 20-bit gain
with the entry's eligibility as a 21st, top bit, and the lower entry wins a
tie, so the tie rule needs no wider compare. The address of each point's
winner is registered in P2 and goes to its store unchanged, so that only
the enables wait for the last compare.

Eligibility is kept as one flop for each point and kind, apart from the
per-candidate selected flags, so that a later budget test changes only those
eight next-state functions. A subset ends in the first free cycle after a
pick in which no candidate of the subset is eligible. That cycle compares
the subset's score with the best, loads the next subset's gains from the
copy and clears the selection. Each subset start therefore costs one cycle.

The first-pick gains (row sums and column sums) are read once per report
into flops, K+1 reads for each point with the points in parallel, and each
subset starts from that copy. Points that are not enabled are never read.
At the end of a report the best selection is loaded into the hand-off
register once the quantizer has released it (handoff_valid is 0), and
energy_release pulses in the next cycle. An error report, and a report with
fewer than two enabled points, makes no reads and no picks and is handed off
at once with mask 0 and score 0. Every report, error reports included,
gives one energy_release.

A report takes 2,032 + K cycles from the start handshake to the next, when
the hand-off register is free:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles (four points, port_limit 8, basis_limit 4)
   * - start handshake
     - 1
   * - gain copy, K+1 reads and the last data
     - K + 2
   * - subset starts and the final check
     - 12
   * - 336 picks
     - 2,016
   * - hand-off
     - 1

This is 2,040 at K = 8 and 2,046 at K = 14.

A pick is traced inside csi_pursuit by these signals, valid in P3:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - pick_strobe
     - 1
     - one cycle for each pick
   * - pick_mask
     - 4
     - subset mask
   * - pick_point
     - 2
     - point of the pick
   * - pick_kind
     - 1
     - 0 for a port, 1 for a basis
   * - pick_index
     - 4
     - candidate j or basis b

Quantizer and report
~~~~~~~~~~~~~~~~~~~~

The quantizer computes both layers from each read of a point's four banks.
A first pass over the atoms finds each layer's strongest, and a second codes
every atom. csi_report packs the words, and the quantizer releases the
coefficient half when its reads are done.

Registers
~~~~~~~~~

csi_regs holds the staged settings on clk_ctrl. Writing the commit bit sends
them to the core's active set through a four-phase request and acknowledge,
each through csi_sync. The data waits in a transfer register with no reset
and is held while the request is up, and the receiver takes it only on a
request it has seen rise. Status (the report and error counters) returns the
same way.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Contents
     - Address
   * - fakeram_256x128
     - 4
     - raw estimates, one per point
     - slot, subband
   * - fakeram_256x64
     - 16
     - coefficients, one per point and antenna
     - half, candidate, basis
   * - fakeram7_64x256
     - 4
     - atom energies, one per point
     - half, word

All are single-port with one cycle of read latency. The kit ships no model
for fakeram7_64x256, and its other models OR a write into the old word, so
the project has its own behavioural model of each (``tb/macros/``), which
sign-off names.

Floorplan
---------

The outline is a 2:1 rectangle with its long side along the data flow. It
was fixed at RTL freeze from 62% utilization, where utilization is the
standard-cell area after the scan flops are swapped in, plus the macro area,
over the core area less the keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis (K = 8)
     - 19,437 um2
   * - growth from the scan flop swap (35,404 flops)
     - 2,581 um2
   * - macros (4 + 16 + 4)
     - 23,078 um2
   * - core area less keep-out at 62%
     - 72,735 um2
   * - keep-out
     - 720 um2
   * - core
     - 384.48 x 192.24 um
   * - die, with a 2.16 um margin
     - 388.80 x 196.56 um (76,423 um2)

The widths are snapped to the placement grid (0.432 um across, 2.16 um
rows), which gives 61.6% at the frozen outline.

.. list-table::
   :header-rows: 1

   * - From the west edge
     - Contents
   * - 0 to 10%
     - ingest beside the ``est_`` pins; the four raw buffers as two columns of
       two, flush with the north and south core edges
   * - 13 to 58%
     - the projection lanes; the coefficient banks in rows of eight along
       the north (points 0 and 1) and south (points 2 and 3) edges, pins
       toward the lanes
   * - 55 to 80%
     - energy and pursuit around the keep-out; the energy stores in pairs at
       the north and south edges, pins facing a shared channel
   * - 80 to 100%
     - quantizer and report beside the ``rpt_`` pins; the register file under
       the ``reg_`` pins on the north edge

The keep-out of the thermal and process monitor is 30 x 24 um, centered at
60% of the core width and at mid-height. It carries a placement blockage and
routing blockages on M1 to M4, and the rails and straps below M5 stop at its
edge. clk_core enters at mid-width on the south edge. Signals route on M2 to
M7. The grid has M1 and M2 rails and pairs of VDD and VSS straps on M5
(0.12 um wide at a 2.16 um pitch), M6 (0.576 um at 4.32 um) and M7
(0.544 um at 5.4 um), and draws the modem's M8 and M9 straps (1.6 um wide,
20 um pitch) over the block. The modem feeds each rail through bumps every
40 um on M9, and the static drop is analysed with those feed points
(`integration.rst <integration.rst>`__).

The M6 straps are twice the width first planned (0.288 um) and the M7
straps stand at half the planned pitch (10.8 um). With the first grid, VSS
dropped 3.61% under the south row of coefficient banks, which lie 20 to
40 um from the nearest VSS bump row (run R3). M6 and M7 at twice the metal
brought the drop to 2.57% with the same feed points (run R4), but M7 straps
of 1.088 um broke the layer's maximum width of 0.64 um, so M7 gets two
0.544 um straps a rail in each 10.8 um instead. The straps take 27% of M6
and 20% of M7, against 13% and 10% before.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Plan
   * - throughput
     - 2,560 cycles a report
     - ingest 2,048; pursuit 2,040 at K = 8; measured 2,264 by the bench
   * - pick
     - 6 cycles at most
     - exactly 6
   * - cells
     - about 80,000
     - about 119,000 at K = 8, the lowest K of the range
   * - utilization
     - 62%
     - outline fixed at RTL freeze
   * - IR drop
     - 3% per rail
     - logic at the workload's activity plus 52 mW of macros (3 mW per
       256x128, 2 mW per other)
   * - SLVT
     - 32% of cells at most
     - 9.9% after synthesis (run R21)
   * - clock skew
     - 89 ps at most (10% of the core period), each clock, each corner
     - register and macro clock pins, without derates
       (``make clock-check``)
   * - clock insertion delay
     - 450 ps at most at SS (half the core period), each clock
     - the modem's tree balances against it; the timing views carry it

The 1,200 MHz grade
-------------------

The modem's faster bin runs clk_core at 1.2 GHz. The block ships in two
grades, each with both revisions: the 1,120 MHz grade of release 1.0 and the
1,200 MHz grade. The grades have the same RTL, function, outline, pins,
keep-out and 24 macros, so the faster grade takes the same place on the
chip. ``make GRADE=1200`` builds and checks the faster grade in its own
folders (``build/csi_engine_1200``, ``build/eco_1200``); ``make`` alone
builds the 1,120 MHz grade.

.. list-table::
   :header-rows: 1

   * - Item
     - 1,200 MHz grade
   * - clk_core
     - 833.333 ps, setup uncertainty 30 ps, hold 8 ps
   * - clk_ctrl
     - 4 ns, 120 ps and 8 ps, as in 1.0
   * - shift mode
     - both clocks at 10 ns, as in 1.0
   * - corners
     - setup at SS (0.63 V, 100 C); hold at SS, TT and FF; 5% OCV
   * - port budgets
     - as in 1.0 in absolute terms: ``est_`` 360 ps, ``rpt_`` 445 ps,
       ``reg_`` 1.8 ns each way; every port 2 ns in shift. The neighbours'
       clock-to-output and wires do not shrink with the period.
   * - crossings and reset inputs
     - set_max_delay of one core period, 833.333 ps
   * - clock skew and insertion delay
     - 83 ps at most (10% of the period) and 416 ps at most at SS (half),
       each clock; no skew is planned
   * - resets
     - at least 64 ns, 77 core cycles at 833.333 ps
   * - SLVT, IR drop
     - 32% of cells at most; 3% per rail with the workload at 833.333 ps and
       macro power scaled with the clock (3.22 mW per 256x128, 2.15 mW per
       other)
   * - throughput, pick
     - 2,560 core cycles a report; 6 cycles a pick
   * - outline, pins, keep-out
     - release 1.0's: die 388.80 x 196.56 um, every pin at the same place in
       the same order, the same keep-out; signals on M1 to M7; 32 scan
       chains, the clk_core chains within one flop
   * - ECO revision
     - the same patch by the same stage on the grade's base layout, at most
       400 cells added, resized or moved, floorplan, macros, pins and clock
       tree frozen against that base

The period is set once, in ``constraints/csi_engine_1200.sdc``; the grade's
mode files source it and then the shared mode files, whose clock and
one-period bounds take it. make reads it from there for the bench, the
traces and sign-off (``scripts/grade_design.py``), so it is typed once.

The cycle-exact comparison of the grade runs against its own baselines,
``tests/baseline_1200`` and ``tests/baseline_eco_1200``: the locked bench at
``+period_ns=0.833333`` on release 1.0's RTL, both revisions (commit
d15a2d7). The bench rounds its half period to 2 ps steps and runs clk_core
at 832 ps (892 ps at 1,120 MHz); clk_ctrl keeps 4 ns from its own phase,
and the traces count core cycles. Against the 1,120 MHz baselines every
trace has the same store reads, picks and report words in the same order,
since the function in core cycles does not depend on the period, except
where a clk_ctrl event decides which report an event meets:

* every run: the reset release, register writes and commits fall on other
  core cycles, so the traces differ in their cycle numbers (workload and
  budget_throughput by a constant 33 and 36 cycles);
* reset_core: a commit survives a core reset up to 20 core cycles after its
  request (18 at 1,120 MHz), since the handshake takes the same time in
  clk_ctrl cycles, so two more reports of the sweep carry rank 2;
* budget_commit: the sweep of the first beat against the commit write moves
  by one or two core cycles, so other reports take the new budget;
* budget_reset_core: the core reset cuts the stream at another point, and
  381 words are sent instead of 378.

The locked bench holds the core reset for 72 core cycles, which is 59.9 ns
at 832 ps, under the 64 ns minimum; the four-state check
(``make xcheck GRADE=1200``) holds both resets for 77 core cycles
(64.17 ns) at 833.333 ps.

What the grade does differently, and why:

* Synthesis: the same script and settings; the constraints give it
  833.333 ps, for which it maps 124,189 cells (4.0% more than the
  1,120 MHz grade's 119,437) with 16.1% SLVT (9.9%) in run R21.
* Floorplan: the core is fixed at release 1.0's 384.48 x 192.24 um
  (``FP_CORE_SIZE``) instead of being derived from the cell area. The
  macros take release 1.0's places from the same floorplan script and core.
  Both grades place every pin where release 1.0's base layout has it
  (``PIN_PLACES``, ``flow/pins_release_1.0.tsv``, written from that
  layout's DEF by ``scripts/pin_places.py``), since the pin placer, driven
  by a new netlist, moved 289 of the 351 pins of this grade (run R17). All
  351 pins of the four layouts of run R21 are at those places.
* Clock tree: the same builder, buffers and limits. No skew is planned: the
  pursuit stages meet setup by repair alone (table below), so no leaf, and
  none of the budget registers' leaves, is moved early or late.
* Repair: the tree's repair takes the faster thresholds where the paths
  need them; the grade's base ends with 13.1% SLVT against 9.7% at
  1,120 MHz (run R21).
  After routing, hold is repaired again on the extracted wires with a
  margin of 5 ps (``EXTRACTED_HOLD_MARGIN``): the global routes' estimate
  read the coefficient banks' write-data inputs about 6 ps better than
  extraction, and a larger margin in repair (12 ps, run R16) cost about 700
  hold buffers without reaching them.
* Built for the ECO: after the clock tree the base flow puts a buffer
  (BUFx3) at ``cand_word[4]`` of each point, which takes every load but the
  most critical one, and the ECO stage hangs the patch's loads on its
  output (``flow/patch_loads.tcl``). Release 1.0's ECO got such a buffer
  from its own slew repair in R11 to R13 only, at the cost of one of its
  400 cells; here the base carries it. A trial ECO on the grade's base was
  counted and timed before the base was frozen (run R17).
* ECO scan balancing: where two neighbouring chains of the grade's
  placement have no pair of flops within 5 um under one clock gate, the
  balancing tries 10 and then 15 um for that border
  (``flow/chain_balance.py``); 9_eco times every new link for hold on the
  extracted wires.

Slack of the pursuit stages on the routed layouts of both grades (run R21,
the router's timing on the extracted wires at SS, ``make loop-slack`` and
``make eco-loop-slack``, with ``GRADE=1200`` for the faster grade), in ps.
The 1,120 MHz columns are those of the table of the joint coefficient budget
below.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1,120 MHz base
     - 1,120 MHz ECO
     - 1,200 MHz base
     - 1,200 MHz ECO
   * - P1
     - +37.0
     - +36.9
     - +44.7
     - +44.7
   * - P2
     - +51.4
     - +51.6
     - +53.1
     - +53.2
   * - P3, winner flags and pick gain
     - +72.4
     - +71.9
     - +82.6
     - +81.9
   * - P3, energy store inputs
     - +44.5
     - +41.9
     - +16.4
     - +16.5
   * - P4
     - +523.6
     - +435.4
     - +469.3
     - +408.9
   * - P4, the budget register
     - none
     - +78.4
     - none
     - +17.8
   * - P5
     - +340.7
     - +296.2
     - +332.6
     - +253.3
   * - P5, the budget flags
     - none
     - +143.5
     - none
     - +101.9
   * - P6
     - +41.4
     - +41.4
     - +60.2
     - +41.6
   * - P6, the eligibility flops
     - +98.2
     - +64.9
     - +83.2
     - +41.6

Against the 1,120 MHz base, every stage of the grade's base loses less than
the 59.5 ps by which the period shrinks: at most 54.3 ps, in P4, which
keeps over 450 ps, and 28.1 ps at the energy store inputs, which keep
+16.4 ps. P1, P2, P3 and P6 gain 1.7 to 18.8 ps, since repair spends faster
cells where the shorter period asks for them. In the ECO layout P1 to P3
stay within 0.7 ps of the grade's base; P6 and the eligibility flops lose
18.6 and 41.6 ps behind the mask gates and keep +41.6 ps, and P4 and P5
keep over 250 ps. The budget register in P4 keeps +17.8 ps, where the plan
foresaw about -4 ps without the base's buffer at ``cand_word[4]``.

Joint coefficient budget
------------------------

The ECO revision adds a joint budget on the coefficients of a subset. It is
the only functional difference between the two revisions, which both ship.
The base revision stops a subset only at the per-point limits. The ECO
revision is built from the base revision's routed database by an ECO (see
ECO implementation below), and its RTL is the base RTL with the patch
``eco/csi_budget.patch``.

Budget rule
~~~~~~~~~~~

The budget is the 8-bit setting ``budget`` (register BUDGET), with reset
value 255. The atoms of a subset are the pairs of a selected port and a
selected basis of the same point, so a subset with ``nP[q]`` ports and
``nB[q]`` bases at each point q has

.. code-block:: text

   N = sum over q in the subset of nP[q] * nB[q]

atoms. Each atom is one coefficient of each layer, so N is the number of
coefficients that each layer can carry. The budget bounds each layer, as the
codebook's limit on nonzero coefficients does, and at rank 2 the report
carries up to 2N. Counting both layers against one 8-bit field would let the
reset value bind at rank 2 (four points, eight ports and four bases give
2 x 128 = 256 coefficients), so the two revisions could not give the same
reports there. The rule is settled on the selection, because pursuit knows
nothing of amplitudes: an atom counts even where its energy is 0 or its
amplitude code turns out 0, so the number of atoms marked in each layer's
bitmap is at most N, and a silent point's atoms count as well.

Picking port j at point q adds ``nB[q]`` atoms, and picking basis b adds
``nP[q]``, both counted before the pick. In the ECO revision a candidate is
eligible only if it meets the per-point rule above and also

.. code-block:: text

   port at q:   N + nB[q] <= budget
   basis at q:  N + nP[q] <= budget

with N, nP and nB taken after the previous pick of the subset, at every
point of the subset and not only the point of that pick. The test depends
only on the point and the kind, not on the index, so it masks whole kinds of
a point from the argmax. Ties, the gain updates, the captured
energy and the score are unchanged. A subset ends, as before, in the first
free cycle in which no candidate of the subset is eligible, which is at or
before the per-point limits end it. The budget never refuses a pick of one kind
at a point where the other kind is still empty, because that pick adds no
atom. In particular the first pick of every subset is taken.

With the budget at 255 the ECO revision behaves exactly as the base
revision: N is at most 4 x 8 x 4 = 128, and N plus one more point's count
is at most 136, at either rank.

A small budget can leave points with ports and no bases, or bases and no
ports, and such points carry no atom. With a budget of 0 no subset has an
atom, and with small budgets and flat energies a subset can fill its port
limits before any basis is taken (budget 7, two points of eight ports
each), which also ends with no atom. A subset without atoms has captured
energy 0 and score ``-penalty x |m|``. The quantizer codes only points that
have both a port and a basis, so a best subset without atoms gives a
complete report: the header carries the mask, the score and an atom count of
0, the ports and bases words carry the selection, and each layer's group is
a layer word with strongest index 0 and 0 coded atoms, followed by two zero
bitmap words and no code words, so the report has ``4 + 3 x rank`` words.
With a budget of 0 every subset scores ``-penalty x |m|``, and the first
enabled subset of two points wins the tie. A budget of 1 to 127 ends some
subsets early and gives fewer atoms than the limits allow, and a subset
never takes more picks than in the base revision. A report can still be
longer than in the base revision. The amplitude codes count against the
strongest selected atom, and where the budget keeps a strong atom out, more
of the other atoms get a nonzero code. No report exceeds the format's 42
words (rank 2 with 128 coded atoms in each layer).

Error reports and reports with fewer than two enabled points make no picks,
so the budget does not affect them.

Budget setting
~~~~~~~~~~~~~~

The budget is a per-report setting like every other. It is part of the
staged set, crosses to the core with it on a commit, becomes part of the
active set, and is taken into the report's record at the report's first
beat. A commit therefore never changes the budget of a report in progress.
Writes to BUDGET while a commit is busy are refused like writes to the other
settings. In the base revision the BUDGET address reads 0 and ignores
writes. A driver tells the revisions apart by reading BUDGET after a control
reset: the ECO revision reads 255, and the base revision 0.

Budget test in the loop
~~~~~~~~~~~~~~~~~~~~~~~

The budget test must not lengthen the pick, which stays at six cycles. The
winning point and kind are known from P3 (``won`` and the candidate's word of
each point), and the counts change only at the end of P6, so the test is
made in P4 and P5, where the loop has most room, and only its result meets
P6:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget work
   * - P4
     - the budget left to the subset (budget minus N) reduced by the atoms
       that the pick adds (``nB`` or ``nP`` of the winning point, before the
       pick); in P2 of the subset's first pick, where every count is still
       0, it is loaded from the record's budget
   * - P5
     - for every point and kind, the count after the pick (the count flop,
       plus 1 where the registered winner is this point and kind) against
       the budget left, registered as eight flags
   * - P6
     - the state group of every point of the subset is clocked, and each of
       the eight eligibility flops takes its base next state and the flag of
       its point and kind
   * - subset start
     - nothing: the flags count only in P6, and every count is 0 until the
       end of the first pick's P6, which marks the first pick

Worst setup slack of each stage's endpoints at SS on the routed 1,120 MHz
layouts of both revisions of run R21 (``make loop-slack`` and ``make
eco-loop-slack``, which run ``flow/loop_slack.tcl`` with the router's
extraction). The ECO's new registers and the eligibility flops behind its
mask gates are listed on their own rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints, base
     - Worst slack, base (ps)
     - Endpoints, ECO
     - Worst slack, ECO (ps)
   * - P1
     - 368
     - 37.0
     - 368
     - 36.9
   * - P2
     - 104
     - 51.4
     - 104
     - 51.6
   * - P3 (winner flags, pick gain)
     - 24
     - 72.4
     - 24
     - 71.9
   * - P3 (energy store inputs)
     - 1,056
     - 44.5
     - 1,056
     - 41.9
   * - P4
     - 516
     - 523.6
     - 516
     - 435.4
   * - P4, budget left (new)
     - none
     - not applicable
     - 8
     - 78.4
   * - P5
     - 8
     - 340.7
     - 8
     - 296.2
   * - P5, budget flags (new)
     - none
     - not applicable
     - 8
     - 143.5
   * - P6
     - 1,416
     - 41.4
     - 1,416
     - 41.4
   * - P6, eligibility flops behind the mask gates
     - 8
     - 98.2
     - 8
     - 64.9

The budget logic goes in P4 and P5, with hundreds of ps to spare. P6 gains
one gate in front of each eligibility flop, about 20 ps in the plan (the
flops lose 33.3 ps on the layouts of run R21) against a worst slack of
41.4 ps over all P6 endpoints of the base. The budget is not
copied into pursuit: the report's record entry is held until the report has
been sent, so pursuit reads it through the entry number that it already
holds.

New registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock leaf
   * - staged budget (csi_regs)
     - 8
     - register file's gated clock, clk_ctrl
   * - transfer register (csi_settings_sync)
     - 8
     - control-side gated clock of the crossing
   * - active budget (csi_settings_sync)
     - 8
     - core-side gated clock of the crossing
   * - settings taken at the first beat (csi_ingest)
     - 8
     - ingest's clock
   * - record entries (csi_record_queue)
     - 32
     - record queue's gated clock
   * - budget left (csi_pursuit)
     - 8
     - pursuit's unit clock
   * - budget flags (csi_pursuit_point)
     - 8
     - pursuit's clock

Each new flop is a scan flop on the leaf of the nearest existing flop behind
the same clock gate, and is stitched into that flop's scan chain, just ahead
of it, so that a chain never mixes clocks. The clk_core chains are then
balanced again to within one flop by swapping segments between neighbouring
chains, without cells (see the ECO implementation below). The 80 flops and their logic are
counted by the ECO stage and by sign-off against the limit of 400 cells
added, resized or moved.

ECO implementation
~~~~~~~~~~~~~~~~~~

The base revision's RTL, scripts and database stay as they are. The ECO is
a stage on the routed base database (``make eco-layout``):

#. The patched RTL is synthesized as the base RTL is. Its netlist is the
   reference for equivalence and names the new registers.
#. The patch logic (``eco/csi_budget_delta.sv``) holds the 80 new
   registers under those names and the logic that changes existing next
   states and clock enables. Its inputs are the inverted outputs of
   existing registers, taken by name through ``eco/csi_budget_delta.map``.
   It is mapped for area on RVT cells.
#. Each eligibility flop's mask goes into the input of its last gate that
   alone forces the gate's output low, choosing the input with the most
   slack, so that the late input keeps its path. A gate without such an
   input gets an AND gate ahead of the flop.
#. A spare gate of the base layout takes the place of a new gate of its
   function within 40 um that drives at most two pins. The other new cells
   are placed at the mean of the cells that they connect to and legalized
   with every existing cell locked.
#. New registers join the leaf of the nearest existing register behind the
   same clock gate, at most two new registers a leaf, and its scan chain.
   Each moves to within 10 um of that register, so that its leaf carries
   no long clock wire: two flops 86 um away took a leaf's slew at SS from
   43.8 to 77.1 ps in run R8.
   A reset or mode port reaches the patch logic through its existing input
   buffer (or the hold buffer that took its place).
#. The new registers lengthen the chains of the pursuit region by up to 18
   flops (1,127 to 1,145 in run R10). The clk_core chains lie in upright
   stripes, each with a west and an east neighbour, and every pair of
   neighbours swaps one segment of its chain for one of the other's
   (``flow/chain_balance.py``), so that each chain ends within one flop of
   the others and keeps its scan port, first flop and last flop. Each swap
   makes four new links, each between two flops under one clock gate at
   most 5 um apart; links through buffers and the new registers' links stay.
   The stage times every new link for hold on the extracted wires and stops
   if one misses. No cell is added, resized or moved for it; only the scan
   nets whose loads changed are routed again.
#. Only the patch's cells and the nets on their pins may change in repair:
   cells are sized first, and buffers are added only for slew and hold.
   Only the nets whose pins changed are routed again.
#. On the extracted wires, a new register that is still late first gets
   faster base cells at the start of its path, one at a time from the
   path's start: each takes the SLVT twin of its own footprint, which
   keeps its pins and wires, and counts as one resized cell. The patch
   logic loads the base's nets, and the flop of ``cand_word[4]`` of point 0
   drove 13 loads at a slew of 247 ps, which made the budget's P4 path
   10.3 ps late; as an SLVT flop it gave that path 137 ps of slack in a
   timing probe (run R8). Only then are the patch's cells in the late
   register's fan-in sized again. The stage counts its cells as sign-off
   does and stops at the limit; the layouts of runs R9 and R10 made four
   base flops SLVT and counted 400 cells, and that of run R11, with the
   chains balanced, had no late new register and counted 397 (397 added).
   The ECO layouts of run R21 count 387 cells at 1,120 MHz and 388 at
   1,200 MHz, all added, with 8 spare gates used in each.

The budget's worst path starts at ``cand_word[4]`` of point 0 in every ECO
layout so far, and whether that flop must become SLVT depends on one slew
buffer. After the first sizing on global routes both stages stood at about
-135 ps on ``budget_left[1]``. The slew repair that follows then buffered 13
nets in R10 and 14 in R11. In R11, and in R12 and R13 with the same DEF, one
of them is ``load_slew14104``, a BUFx3 next to the flop, which takes the
flop's 12 other loads (the base's logic, a scan input and the patch's seven
gates) off its QN. The second sizing then started at -32.9 ps instead of
-51.8 ps and ended at +10.2 ps, where R10's ended at -51.6 ps. On the final
layouts at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Loads on the flop's QN
     - Capacitance, slew at QN
     - Flop
     - Slack to ``budget_left[7]``
   * - R10
     - 13
     - 16.1 fF, 176.4 ps
     - SDFHx1, made SLVT by the stage
     - +77.2 ps
   * - R11 to R13
     - 2 (the base's inverter and the buffer)
     - 1.3 fF, 38.8 ps
     - SDFHx1, RVT
     - +143.5 ps

Why the slew repair chose that net in R11 and not in R10 was not traced.
Its input differs only in the global routes, since R11 routes the 120 scan
nets of the chain balancing again with the patch's nets (751 nets against
632), and the new cells are placed alike. A later ECO on this block should
therefore keep the patch's loads on ``cand_word`` of every point behind a
buffer placed next to the flop, as a step of its own, and not leave it to
the slew repair.

Sign-off of the ECO revision has its own configuration with the same
limits, a frozen comparison against the base routed database (pins, pin
order, outline and clock tree, with the added flops named as exceptions)
and a goal of at most 400 cells added, resized and moved.

RTL freeze
----------

The RTL was frozen at commit eb38658, with K = 8 and the outline above.
Later RTL changes need a reason from a report, a review or a failing test.
The ECO revision changes the RTL only by the patch in ``eco/``.

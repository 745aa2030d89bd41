CSI engine interface
====================

The engine has two clock domains. The estimate and report streams run on
clk_core, the register port on clk_ctrl, and the two clocks are
asynchronous. Every input goes to a flop, and every output comes from a flop
(est_tready through one gate with the core reset's synchronizer).
The arithmetic behind the streams is in `spec.rst <spec.rst>`__.

Two revisions ship with the same ports, pins and timing views of the ports.
The ECO revision adds the joint coefficient budget: the BUDGET register
below, and the masking that it applies in pursuit. With BUDGET at its reset
value the two revisions give the same reports, cycle for cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.12 GHz
   * - clk_ctrl
     - in
     - 1
     -
     - control clock, 250 MHz
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - rst_ctrl_n
     - in
     - 1
     - asynchronous
     - control reset, active low
   * - est_tvalid
     - in
     - 1
     - clk_core
     - estimate beat valid
   * - est_tready
     - out
     - 1
     - clk_core
     - estimate beat accepted
   * - est_tdata
     - in
     - 128
     - clk_core
     - estimate beat (4 antennas of 16-bit I and Q)
   * - est_tlast
     - in
     - 1
     - clk_core
     - last beat of a report
   * - rpt_tvalid
     - out
     - 1
     - clk_core
     - report word valid
   * - rpt_tready
     - in
     - 1
     - clk_core
     - report word accepted
   * - rpt_tdata
     - out
     - 64
     - clk_core
     - report word
   * - rpt_tlast
     - out
     - 1
     - clk_core
     - last word of a report
   * - reg_req
     - in
     - 1
     - clk_ctrl
     - register request
   * - reg_we
     - in
     - 1
     - clk_ctrl
     - write when 1, read when 0
   * - reg_addr
     - in
     - 16
     - clk_ctrl
     - word address
   * - reg_wdata
     - in
     - 32
     - clk_ctrl
     - write data
   * - reg_ack
     - out
     - 1
     - clk_ctrl
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - clk_ctrl
     - read data, valid while reg_ack is 1
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 32
     - both
     - scan chain inputs
   * - scan_out
     - out
     - 32
     - both
     - scan chain outputs

Streams
-------

Both streams follow AXI4-Stream. A word or beat transfers at a rising edge of
clk_core where tvalid and tready are both 1. Once rpt_tvalid is 1 it stays 1,
with rpt_tdata and rpt_tlast unchanged, until the word transfers. The engine
may lower est_tready at any cycle, and the source may hold est_tvalid low for
any number of cycles. est_tdata and est_tlast are ignored while est_tvalid
is 0.

est_tready is 0 while the core is in reset. Outside a reset a beat has to
wait in ingest when it is a report's first beat and no record entry is
free, or a point's first beat while projection still reads that point's raw
buffer for the previous report. est_tready falls up to two beats after the
beat that has to wait, and those beats wait in ingest's input registers.
Every such wait reaches back from the report stream, so rpt_tready held at 0
eventually holds est_tready at 0, and no beat or report word is lost or
reordered under any backpressure.

Reports leave in the order in which their first beats arrived. The format
of the words is in `spec.rst <spec.rst>`__, Report.

Register port
-------------

A transfer is a four-phase handshake on clk_ctrl.

1. The master raises reg_req with reg_we, reg_addr and reg_wdata, and holds
   all four until it sees reg_ack at 1.
2. The engine raises reg_ack two cycles after the first edge that samples
   reg_req at 1. A write takes effect at that edge. For a read, reg_rdata is
   valid while reg_ack is 1, and is 0 otherwise.
3. The master lowers reg_req.
4. The engine lowers reg_ack two cycles after the first edge that samples
   reg_req at 0. The master raises the next request only after it has seen
   reg_ack at 0.

A master must not lower reg_req before reg_ack rises. In a control reset no
request is taken from edge 3 on (edges as numbered under Resets), and
reg_ack is 0 from edge 3 until the domain leaves reset. reg_ack can still
be 1 at edge 3 as the acknowledge of a transfer taken at edge 2 or before,
whose write took effect when reg_ack rose. The reset lowers it without
waiting for reg_req to fall. A request that is held at 1 across the end of
a control reset is taken in the first cycle after the reset.

Registers
---------

Addresses are word addresses. Fields not listed read 0 and ignore writes, as
do addresses not listed. The staged settings read back as written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - POINTS
     - 3:0
     - RW
     - 0xF
     - point_enable, bit q enables point q
   * - 0x0001
     - RANK
     - 0
     - RW
     - 0
     - rank minus 1
   * - 0x0002
     - LIMITS
     - 3:0, 10:8
     - RW
     - 8, 4
     - port_limit, basis_limit
   * - 0x0003
     - BASIS
     - 3:0, 11:8
     - RW
     - 0, 0
     - basis_offset, scale_shift
   * - 0x0004
     - PENALTY
     - 19:0
     - RW
     - 0
     - penalty per point of a subset
   * - 0x0008 + 4l + r
     - WEIGHT
     - 7:0, 15:8
     - RW
     - 64, 0 where r = l, else 0, 0
     - combiner weight of layer l and antenna r, I and Q, signed, 64 is 1.0
   * - 0x0010
     - COMMIT
     - 0
     - W
     - 0
     - writing 1 commits the staged settings; reads 0
   * - 0x0011
     - STATUS
     - 0, 1, 2
     - R, W1C, W1C
     - 0
     - busy, write_refused, commit_refused
   * - 0x0012
     - BUDGET
     - 7:0
     - RW
     - 0xFF
     - joint coefficient budget (ECO revision); the base revision reads 0
       and ignores writes
   * - 0x0013
     - REPORTS
     - 15:0, 31:16
     - R
     - 0
     - reports sent (error reports included), error reports sent

The settings rows 0x0000 to 0x000F, and BUDGET in the ECO revision, are
the staged set. Writing 1 to COMMIT checks it, and any budget is accepted.
A set with fewer than two enabled points, a port_limit outside 1 to 8 or a
basis_limit outside 1 to 4 is refused: commit_refused is set and
the active set is unchanged. Otherwise busy is set and the staged set crosses
to the core, which takes it whole. busy clears when the four-phase crossing
has returned to idle.

While busy is 1:

* a write to any address from 0x0000 to 0x000F, unlisted ones included, or
  to BUDGET in the ECO revision, is acknowledged, not applied, and sets
  write_refused;
* a second commit is held, and starts when the first completes; further
  commits while one is held merge with it;
* reads, writes to STATUS and all other accesses are served normally.

The core uses the new active set from the first report whose first beat is
accepted after the core takes it. REPORTS shows the core's counters as last
carried across the crossing, which repeats continuously, so it lags the core
by a few clk_ctrl cycles. Both counters wrap at 65,536 and restart at 0 after
a core reset.

Shared resources
----------------

Where requests can meet, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - coefficient bank
     - projection write, quantizer read, energy read
     - projection first, then the quantizer, then energy; a read of a point
       waits while any bank of that point is written
   * - energy store
     - pursuit read, energy write
     - pursuit first; energy waits
   * - staged settings
     - a write while a commit is in flight
     - refused, with write_refused
   * - commit
     - a commit while one is in flight
     - held until the first completes
   * - register port
     - any access during a control reset
     - not taken from edge 3 on, as given under Resets
   * - register port
     - any access during a core reset alone
     - served; a commit stays busy until the core has left reset and taken
       the set
   * - raw buffer
     - ingest write of report N+1, projection read of report N
     - the point's first beat waits in ingest until projection has finished
       with that buffer, and est_tready falls up to two beats later
   * - active set
     - a core reset
     - returns to the defaults; the next report uses them unless a commit
       completes first

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n alone
     - every report in flight is abandoned, est_tready is 0 from edge 2 and
       rpt_tvalid from edge 3, the active set and the counters return to
       their defaults, and a partly sent report is not finished; staged
       settings and register contents are kept
   * - rst_ctrl_n alone
     - registers return to their defaults, reg_ack is 0 from edge 3, a
       pending commit is dropped unless the core has already seen its
       request, in which case it takes effect whole; the core keeps its
       active set and finishes its reports
   * - both
     - everything returns to its defaults

Edges are counted on the domain's clock from the fall of its reset port, as
1, 2, 3 and on. Each reset enters through a two-flop synchronizer whose
second stage takes the reset at edge 2, and the domain is in reset from
edge 2 until the synchronizer's output is released. That output holds
est_tready at 0 from edge 2 on, so no beat transfers at edge 3 or later.
Beats taken at edges 1 and 2 belong to the report that the reset abandons
and are dropped. rpt_tvalid and reg_ack are cleared by the reset at edge 3,
and a 1 set before then is still there at edge 3. A report word can
transfer at edge 3 as part of the partly sent report, which is abandoned,
and reg_ack can be 1 at edge 3 for a transfer already acknowledged. Both
are 0 from edge 3 until the domain leaves reset.

A reset must last at least 16 clk_ctrl cycles (64 ns, 72 clk_core cycles),
with both clocks running. The first report after a core reset must start
with its first beat; beats of a report cut by the reset must not be resent
in part.

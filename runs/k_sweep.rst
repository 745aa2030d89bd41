Candidate depth from the first synthesis
========================================

The first synthesis of the full RTL, at the planned K = 12, gave 147,075
cells, almost twice the 80,000 of the estimate. The specification sets K to
the value within 8 to 14 whose cell count comes nearest 80,000, so the RTL
was synthesized again at K = 8, the lowest value of the range.

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Without buffers
     - Flops
     - Cell area (um2)
     - SLVT share
   * - 12
     - 147,075
     - 146,908
     - 47,792
     - 24,782
     - 9.7%
   * - 8
     - 118,924
     - 118,803
     - 35,234
     - 19,423
     - 9.8%

K = 14 was not synthesized, since it can only be larger. Every value of the
range is over the estimate, so K = 8 is the nearest and was chosen.

Where the cells are
-------------------

Unit synthesis at K = 12 (each unit alone, same libraries and settings)
shows why the estimate is exceeded:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - projection (12 lanes and control)
     - 59,718
     - 31,628
   * - quantizer and report
     - 35,324
     - 4,726
   * - pursuit
     - 21,176
     - 5,066
   * - energy
     - 11,099
     - 2,256
   * - ingest
     - 6,241
     - 1,649
   * - record queue
     - 6,049
     - 1,644
   * - registers and settings crossing
     - 2,139
     - 657

The accumulator rings are 2,048 flops a lane, as the precision analysis
requires, and are close to the plan. The quantizer (40 multipliers for both
layers at one atom a cycle, and the code store of 128 atoms) and pursuit
(4 (K + 8) gains with their copy and a six-stage loop) are far larger than
the plan assumed. At K = 8 the design is near the 110,000 cells that the
machine's sign-off fits in one level, so no further cut was made.

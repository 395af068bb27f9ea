Revision B, ECO trial 5: ECO b with the length taken in I1
==========================================================

Trial 5 is ``make revb-b`` with the third form of ECO b (commit e19caaa), on the routed result of
ECO a from trial 3, which was rebuilt unchanged. Trial 4 had put a 32-way multiplexer of the
retained lengths and the compare on the I2 fire path. This form picks the matched group's length
in I1 by the one-hot match, stores six bits with the cell, and compares flops only in I2. It also
adds the group's cells that are still being written, so the boundary is exact but for one stated
case. ECO b again failed its cell budget and the clock, though by less than in trial 4.

.. list-table::
   :header-rows: 1

   * - Item
     - Trial 4 (I2 form)
     - Trial 5 (I1 form)
     - Limit
   * - Synthesis like revision A
     - 66,010 cells
     - 65,370 cells
     -
   * - Netlist update
     - 397 added, 81 removed
     - 303 added, 9 removed
     -
   * - Setup slack with the new cells placed, at the global route
     - -1,127.7 ps
     - -878.9 ps
     -
   * - Cells added, resized, removed, moved
     - 541, 26, 81, 3
     - 420, 12, 9, 0
     - 400 added or resized, 1,500 moved
   * - Budget check
     - FAIL (567)
     - FAIL (432)
     -
   * - Router violations, antenna nets
     - 1, 0
     - 0, 0
     - 0
   * - Setup and hold slack, routed and extracted (layout tool)
     - -578.9 ps, +12.9 ps
     - -305.8 ps (TNS -21.2 ns), +12.9 ps
     - 0
   * - Proof against both patches
     - exit 0
     - exit 0
     - exit 0
   * - New registers and their clock leaves
     - 4
     - 11: ``LIMIT`` on ``ENABLE``'s leaf, six stored bits on the I2 stage clock, ``behind_held`` on the I2 valid flag's leaf
     -

The stage's own report gives the worst paths after routing:

::

    -305.8  u_regs.retention_limit[0]  ->  u_ingress.packet_drop
    -275.3  u_regs.retention_limit[0]  ->  u_reclaim.nonempty[1]
    -249.8  u_ingress.head_cell[134]   ->  u_ingress.stage_blocks[2]
    -246.3  u_regs.retention_limit[0]  ->  u_reclaim.nonempty[20]

Two causes limit these paths. The ``LIMIT`` flops follow ``ENABLE`` onto a clock leaf in the
register block at the south-west corner, whose clock arrives 71 ps later than the ingress's, and
their wires to the compare in I2 cross about 100 um with the smallest drivers. The one-hot
multiplexer in I1 gathers six bits from 32 groups whose length registers lie spread over the
reclaim area, about 120 um across, and adds five levels of small cells after the match. The
budget check took back the only setup repair round, which would have reached 388 cells against
the 370 left for it, so the new cells kept their first sizes.

ECO b has now missed in three different forms: every group compared in I1 (trial 1), the staged
group's length picked and compared in I2 (trial 4), and the matched group's length picked in I1
(trial 5). Each must bring one of 32 spread registers into the one cycle between the match and
the decision, with about 150 to 300 cells of wide multiplexing that the ECO places beside their
far neighbours. A form that closes needs room or a copy of the group lengths near the ingress,
which revision A's frozen layout does not have. ECO b stays listed in ``signoff/pending`` with
these figures, and revision B is signed off, or not, on this database.

Synthesis 3: 32 groups
======================

Synthesis of commit 30b8ca6 with ``make synth``, after the second round of RTL changes (memory
mask flops per bank, the group-write compare a cycle earlier, the free-count return registered,
the egress read capacity registered, the non-empty match term from I2) and with ``NUM_GROUPS``
set to 32.

.. list-table::
   :header-rows: 1

   * - Item
     - Synthesis 2 (48 groups)
     - Synthesis 3 (32 groups)
   * - Cells, memories included
     - 83,467
     - 64,870
   * - Flops
     - 19,067
     - 16,277
   * - Clock gates
     - 750
     - 542
   * - SLVT share of standard cells
     - 3.4%
     - 2.3%
   * - Setup slack, synthesis estimate (ps)
     - +5
     - +4

The count was chosen from the layout of synthesis 2 (layout run 11 in the runs table), which
added 29% to the synthesized cells through placement, the clock tree and hold repair (83,467 to
107,347). At 32 groups the same share gives about 83,400 placed instances, and at 34 about 86,200.
A power of two keeps every group index exact, so no read of a group array can pass its end, and
32 was taken.

The latest path by the synthesis estimate is the round-robin group choice of egress engine 6
(``recent_valid`` to ``candidate_select``), which the layout runs also show near the top.

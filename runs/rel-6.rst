Run rel-6: ``make signoff`` of both revisions with reclaim's successor chains
=============================================================================

Run rel-6 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit c6a8030, with an
empty build folder, beside the project's own checkout so that the lock check could compare the
locked files. It started at 08:03 and ended at 10:16, after 2 hours 13 minutes, with
``signoff: FAIL: signoff-reva signoff-revb``: each revision's sign-off ended SIGNOFF FAIL with 29
checks passed and only the static drop failed. CI (``.ci/run`` in a clean clone of the same commit,
empty home, lowest priority) passed beside it.

.. list-table::
   :header-rows: 1

   * - Part
     - Revision A
     - Revision B
   * - ECO stages
     - ECO c: 51 added, 31 resized, 9 moved (82 of 400)
     - ECO a: 189 added, 98 resized, 32 moved (287); ECO b: 389 added, 0 moved (389); ECO c: 52 added, 59 resized, 28 moved (111)
   * - Whole sign-off
     - SIGNOFF FAIL, 29 passed (lock and frozen included); failed: ir
     - SIGNOFF FAIL, 29 passed (lock and frozen included); failed: ir
   * - Project's checks, proofs, hand-off
     - ``make reva-checks`` PASS (SLVT 8.07%); both proofs exit 0; hand-off check PASS, 176 items
     - ``make revb-checks`` PASS (SLVT 8.06%); the three stages' proofs exit 0; hand-off check PASS, 176 items

The lines of the failing check, revision A::

    FAIL  ir           1 of 2 items passed, 1724 s
            fail drop/VSS: 2.5924 % (at most 2.5), 18.1 mV at clkbuf_leaf_40_clk (20.466, 187.38)

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Bench figures (goals 1,000 and 250)
     - 1,000 and 250
     - 1,000 and 250
   * - Setup slack at SS, hold slack at FF
     - +39.2 ps, +2.2 ps
     - +36.8 ps, +2.5 ps
   * - Static drop, VDD / VSS
     - 2.34% / 2.59%
     - 2.34% / 2.59%
   * - Clock pin slew at TT, port register skew at SS
     - 37.4 ps, 27.9 ps
     - 44.7 ps, 29.1 ps
   * - Power at TT on the workload
     - 149.4 mW
     - 149.6 mW
   * - Placed cells (fillers, taps and memories aside)
     - 96,038
     - 96,592
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - Mutants, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%

Three mutants survived in both revisions: 21 and 28 change the round-robin pointer of reclaim's
fetch requests, which decides only which waiting group is fetched first, and control mutant 101
lets a failing fetch that meets a learned read in the same cycle set the chain fault. No test was
written for them in this run; they are listed in the README. ``--record`` rewrote both revisions'
rows of ``runs/signoff.csv``. The hold slack at FF fell from +12.2 ps to +2.2 ps; it is positive
at sign-off and the stages repair hold only where a path misses 5 ps.

Run rel-5: ``make signoff`` of both revisions with the bench at steady state
============================================================================

Run rel-5 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 041a925, with an
empty build folder, beside the project's own checkout so that the sign-off's lock check could
compare the locked files. The RTL, constraints and flow are those of release 1.2. The bench's
``test=workload`` now measures at steady state, and ``signoff/pending`` lists the two throughput
goals of each revision (``runs/rate-1.rst``). The command started at 02:39 and ended at 04:52, after 2 hours 14 minutes, with its own summary ``signoff: PASS``: every part ran to its end and no check outside ``signoff/pending`` failed, while both sign-off verdicts are OPEN.
CI ran beside it at the lowest priority for its first 18 minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Flow layout
     - routed DEF equal byte for byte to that of runs rel-2 and rel-3 (SHA-256 a96197...)
   * - Revision A, ECO c stage
     - 34 added, 36 resized, 1 removed, 8 moved (70 of 400, 8 of 1,500); routed DEF SHA-256 dc975cf3..., equal to a second build of the same commit's content on this machine
   * - Revision A, whole sign-off
     - SIGNOFF OPEN, 29 checks passed (lock and frozen included); open: goals (ingress 700, egress 174, both listed); not applicable: antenna, rebuilt, levels, record
   * - Revision A, project's checks, proofs, hand-off
     - ``make reva-checks`` PASS (ECO c budget, frozen compare, floorplan, scan chains, scan shift, reset state, SLVT share 4.14%, port clocks); the flow's routed netlist and the ECO c stage proved, exit 0 both; hand-off check PASS, 176 items
   * - Revision B, ECO stages
     - ECO a: 171 added, 142 resized, 7 removed, 43 moved; ECO b: 353 added, 45 resized, 7 removed, 15 moved; ECO c: 44 added, 30 resized, 8 moved; routed DEF SHA-256 34772fd0..., equal to a second build as above
   * - Revision B, whole sign-off
     - SIGNOFF OPEN, 29 checks passed (lock and frozen included); open: goals (ingress 729, egress 181, both listed); not applicable: antenna, rebuilt, levels, record
   * - Revision B, project's checks, proofs, hand-off
     - ``make revb-checks`` PASS (the three stages' budgets, frozen compare, floorplan, scan chains, scan shift, reset state, SLVT share 4.13%, port clocks); the proofs of ECO a, ECO b and ECO c exit 0; hand-off check PASS, 176 items

``--record`` rewrote both revisions' rows of ``runs/signoff.csv``.

Figures
-------

Every timing, layout, power-grid and function figure equals run rel-3's, apart from the bench's
figures and the power of its workload, which now holds four groups of two ports at full rate.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Bench figures (goals 1,000 and 250)
     - 700 and 174
     - 729 and 181
   * - Workload run length
     - 29,117 cycles (rel-3: 23,492)
     - 29,081 cycles (rel-3: 23,492)
   * - Power at TT on the workload
     - 147.3 mW (rel-3: 146.8)
     - 147.6 mW (rel-3: 147.0)
   * - Setup slack at SS, hold slack at FF
     - +27.9 ps, +12.2 ps
     - +27.9 ps, +9.8 ps
   * - Static drop, VDD / VSS
     - 2.17% / 2.29%
     - 2.17% / 2.29%
   * - Clock pin slew at TT, port register skew at SS
     - 32.7 ps, 21.8 ps
     - 37.8 ps, 25.6 ps
   * - Coverage, lines and branches
     - 100% (907 of 907), 99.1% (314 of 317)
     - 100% (918 of 918), 99.1% (316 of 319)
   * - Mutants, all and control
     - 100% (30 of 30), 100% (20 of 20)
     - 100% (30 of 30), 100% (20 of 20)
   * - Bench and gate-level runs
     - 12 of 12; gate-level 24 of 24
     - 12 of 12; gate-level 24 of 24
   * - Goals
     - 4 of 6: die area, ECO c 70 of 400 and 8 of 1,500 moved
     - 4 of 6: die area, the three ECOs together 779 of 1,200 and 64 of 4,500 moved

The goals' lines as the sign-off printed them for revision A::

    OPEN  goals        4 of 6 items passed, 0 s
            fail bench_ingress_cells_per_kcycle: 700 (at least 1000) [open: ...]
            fail bench_egress_cells_per_kcycle: 174 (at least 250) [open: ...]

``test=sustained`` is outside the sign-off's bench lists and did not run in rel-5. ``make
sustained`` at the same commit, in CI beside it, failed in both revisions as listed.

The bench's credit of a port asked for exactly its full rate changed after this run (commit
bab9b47). ``signoff run --only design,bench,goals`` of both revisions at commit cbceb97 passed the
design and bench checks and gave the same figures (700 and 174, 729 and 181, 29,117 and 29,081
cycles). Its goals check ended in an error there, because the die-area and ECO goals need figures
from the layout checks that the partial run left out.

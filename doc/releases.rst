Nampa-MRB releases
==================

Each release names the commit that holds it, the run that built and signed it off, and what
that run signs off. A release is also tagged where the repository keeps tags (``v1.0``,
``v1.1``, ``v1.2``), but a tag does not travel with every copy of the branch, so this list is the record.
The run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 60

   * - Release
     - Commit
     - Run
     - Signed off
   * - 1.0
     - bed71b4
     - rel-1 (``runs/rel-1.rst``), ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 377e4f7, whose later commits change the README only
     - Revision A: SIGNOFF PASS with 29 checks, the lock check among them; ``make checks``, the routed netlist's proof and the hand-off check passed. Revision B is not signed off: ECO b, in its third form, missed its budget (432 of 400) and setup at SS, and its sign-off ended in SIGNOFF FAIL on slack, clocks and electrical.
   * - 1.1
     - 8359b19
     - rel-2 (``runs/rel-2.rst``), ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8c927c4. The commits from there to 8359b19 record the run and add the revision B picture with its make target, and change nothing that the sign-off reads. Later commits add a bench run and a watch inside the slice that only ``make bench-revb`` runs (``runs/revb-8.rst``); they change the bench file that the sign-off reads, and the whole sign-off has not run on them.
     - Revision A: SIGNOFF PASS with 29 checks, the lock check among them, its routed DEF equal to release 1.0's; ``make checks``, the routed netlist's proof and the hand-off check passed. Revision B: SIGNOFF PASS with 30 checks, the lock and frozen checks among them, with ECO b in its fourth form (match enables); ``make revb-checks`` (ECO a 313 of 400 cells and 43 of 1,500 moved, ECO b 398 of 400 and 15 of 1,500), both stages' proofs and the hand-off check passed.
   * - 1.2
     - 1a7083d
     - rel-3 (``runs/rel-3.rst``), ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 38a709a beside the locked files. The commits from there to the release record the run and the mutants, give the setup watch of ``make bench`` its cycle rule with the Makefile's pattern for its summary, and correct the ECO c mutant list and its script. Of the files that the sign-off or ``make signoff`` reads, only the Makefile changed, in the bench targets alone.
     - Both revisions with ECO c, the fix of review case B15. Revision A: SIGNOFF PASS with 30 checks, the lock and frozen checks among them; ``make reva-checks`` (ECO c 70 of 400 cells and 8 of 1,500 moved), the flow's and the ECO c stage's proofs and the hand-off check passed; the flow's routed DEF equals releases 1.0's and 1.1's. Revision B: SIGNOFF PASS with 30 checks, the lock and frozen checks among them; ``make revb-checks`` (ECO a 313 and 43, ECO b 398 and 15, ECO c 74 and 8), the three stages' proofs and the hand-off check passed. The sign-off's bench lists hold ``group_race`` in both revisions and ``limit_stream`` in revision B. Releases 1.0 and 1.1 build at their own commits, which this release leaves as they were.

Every release above met the throughput goals with the bench's measurement of its time, which opened one window with the buffer empty. Measured at steady state, the same RTL misses them in both revisions (run rel-5, ``runs/rel-5.rst`` and ``runs/rate-1.rst``), so none of these releases meets the target of one cell per cycle in and one per port every four cycles out once the buffer has filled.

Commit c6a8030 (run rel-6, ``runs/rel-6.rst``) is not a release: its static drop exceeds the limit in both revisions, and its reclaim falls behind once the group order or the packet lengths vary. Commit acffaed signs off both revisions (run rel-7, ``runs/rel-7.rst``) but is not a release either: its reclaim still falls behind on two rated loads that a review built (*Nampa-MRB design review*, cases C4 and C5), which ``signoff/pending`` lists.

Commit 7598e0e (run rel-8, ``runs/rel-8.rst``) is not a release either. Its reclaim meets every input of ``test=rounds`` and the loads of cases C4, C5 and C7 in the simulator, and revision A signs off, but revision B's ECO stages do not close on its layout (ECO a at -379.7 ps, ECO b at 406 of 400 cells), and the load of case C14 still falls behind.

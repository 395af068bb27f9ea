Run rel-7: ``make signoff`` of both revisions with the six-cell chains
=======================================================================

Run rel-7 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit acffaed, with an
empty build folder, beside the project's own checkout so that the lock check could compare the
locked files. It started at 17:27 and ended at 20:26, after 2 hours 59 minutes, with ``signoff: PASS``: each revision's sign-off ended SIGNOFF PASS with 30 checks passed. CI
(``.ci/run`` in a clean clone of the same commit, empty home, lowest priority) passed beside it in
38 minutes, with revision B's ``sustained`` run reported as a listed miss.

.. list-table::
   :header-rows: 1

   * - Part
     - Revision A
     - Revision B
   * - ECO stages
     - ECO c: 58 added, 20 resized, 5 moved (78 of 400)
     - ECO a: 175 added, 42 resized, 9 moved (217); ECO b: 342 added, 25 resized, 5 moved (367); ECO c: 59 added, 11 resized, 3 moved (70)
   * - Whole sign-off
     - SIGNOFF PASS, 30 passed (lock, frozen, goals and ir included)
     - SIGNOFF PASS, 30 passed (lock, frozen, goals and ir included)
   * - Project's checks, proofs, hand-off
     - ``make reva-checks`` PASS (SLVT 6.55%); both proofs exit 0; hand-off check PASS, 176 items
     - ``make revb-checks`` PASS (SLVT 6.54%); the three stages' proofs exit 0; hand-off check PASS, 176 items

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Bench figures (goals 1,000 and 250)
     - 1,000 and 250
     - 1,000 and 250
   * - Setup slack at SS, hold slack at FF
     - +36.3 ps, +9.9 ps
     - +30.1 ps, +9.8 ps
   * - Static drop, VDD / VSS
     - 2.27% / 2.24%
     - 2.27% / 2.24%
   * - Clock pin slew at TT, port register skew at SS
     - 35.6 ps, 19.8 ps
     - 38.5 ps, 19.6 ps
   * - Power at TT on the workload
     - 149.1 mW
     - 149.2 mW
   * - Placed cells (fillers, taps and memories aside)
     - 101,561
     - 102,071
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - Mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%

The drop lines of revision A::

    PASS  ir           2 of 2 items passed, 2949 s
    drop/VDD: 2.2691 % (at most 2.5), 15.9 mV at clkbuf_4_4__f_clk (52.65, 82.89)
    drop/VSS: 2.2373 % (at most 2.5), 15.7 mV at g_bank[0].u_bank.u_link_ram.u_macro (29.98, 187.44)

The flow's layout of this commit is the one that ``signoff --only ir`` had judged on each revision
before the run (``runs/rate-3.rst``), with the same cell counts and ECO figures. With the six-cell
chains the worst VSS point moved from a clock leaf in bank 0's channel (2.59% in run rel-6) to
link memory 0 itself. The grid is unchanged.

Five mutants survived in revision A: 21 and 28 change the round-robin pointer of reclaim's fetch
requests, control 90 ignores a full chain when a fetch returns, control 99 inverts the gate that
issues a group's fetch, and control 101 lets a failing fetch that meets a learned read in the same
cycle set the chain fault. The control draw caught 17 of 20 (85%, at least 70) against 19 of 20 in
run rel-6. No test was written for them in this run. ``--record`` rewrote both revisions' rows of
``runs/signoff.csv``.

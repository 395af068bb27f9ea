Release run rel-1: ``make signoff`` of both revisions from one clean checkout
=============================================================================

Run rel-1 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 377e4f7, with an
empty build folder, placed beside the project's own checkout so that the sign-off's lock check
could compare the locked files. In one command it rebuilt revision A from the RTL, ran its whole
sign-off, the project's checks, the routed netlist's proof and the hand-off views with their
check; then built revision B by the two ECO stages on that routed database and ran the same for
revision B. It took 4 hours 35 minutes on this machine: 2 hours 15 minutes for revision A and
2 hours 20 minutes for revision B. The command ended in ``signoff: FAIL: signoff-revb``.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Revision A, whole sign-off
     - SIGNOFF PASS, 29 checks passed (the lock check included); not applicable: frozen, antenna, rebuilt, levels, record
   * - Revision A, project's checks, proof, hand-off
     - ``make checks`` PASS; routed netlist proved, exit 0; hand-off check PASS, 176 items
   * - Revision B, ECO stages
     - ECO a: 171 added, 142 resized, 7 removed, 43 moved (budget met); ECO b: 420 added, 12 resized, 9 removed, 0 moved (432 of 400, budget missed)
   * - Revision B, whole sign-off
     - SIGNOFF FAIL, 27 checks passed; failed: slack, clocks, electrical
   * - Revision B, project's checks, proofs, hand-off
     - ``make revb-checks`` FAIL on the ECO b budget alone (floorplan, scan, shift, reset state, SLVT, port clocks and the frozen compare pass); both stages' proofs exit 0; hand-off check PASS, 176 items

The rebuilt layouts equal the earlier ones byte for byte: revision A's routed DEF equals that of
layout 3 and run reva-4, and revision B's routed DEF equals that of run revb-6. ``--record``
wrote the same figures as ``runs/signoff.csv`` already held, so the file did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Setup slack, functional mode, SS / TT / FF
     - +27.9 / +179.0 / +250.7 ps
     - -268.5 ps (157 of 35,445 endpoints, -16.66 ns in all) / +74.7 / +250.7 ps
   * - Hold slack, functional mode, FF
     - +12.3 ps
     - +12.4 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 32.7 ps
     - 67.5 ps at two ``LIMIT`` flops
   * - Slew at SS (at most 320 ps)
     - met
     - 326.3 ps at two input pins of one ECO b gate
   * - Static drop
     - 2.29% (16.0 mV)
     - 2.29% (16.0 mV)
   * - Coverage, lines and branches
     - 100% and 99.1%
     - 100% and 99.1%
   * - Mutants, all and control
     - 100% and 100%
     - 100% and 90%, survivors 100 and 105 (see below)
   * - Goals
     - 4 of 4 (throughput, die area)
     - 6 of 6 (744 of 800 added or resized, 43 of 3,000 moved)
   * - Faults of the project's checks
     - 7 of 7 caught
     - 7 of 7 caught
   * - Synthesized cells, cell area, wire length
     - 64,853, 12,522 um2, 1.015 m
     - 65,353, 12,581 um2, 1.050 m

Revision B's failures are those of run revb-6 and have the same cause: every failing setup
path starts at ECO b's logic, mostly at the ``LIMIT`` flops, and the two slew items lie on ECO b's
flops and gate. Revision B's frozen table, fixed after revb-6, passed here (6 of 6), and mutant
27, which survived revb-6, was caught by the free-list test now in revision B's parity run.

Mutants 100 and 105 of revision B
---------------------------------

Revision B's control mutants 100 (bank 6's round-robin pointer reset to engine 1) and 105 (bank
1's pointer not moved on a grant to engine 6) survived, although revision A's run caught both.
Revision B's bench list (``eco/bench_runs.json``) had not been given the ``arbiter`` test that
was added to revision A's list for them. The test is now in revision B's register run
(``+test=registers,limit,arbiter +revision=b``). After that change, in a clone of commit 377e4f7
with only that file changed:

- ``make bench-revb``: 12 of 12 runs passed, the new run in 6.2 s, with the checks inside the slice;
- ``signoff run signoff/mrb.toml -D variant=revb --only mutants``: all 100% (30 of 30) and
  control 100% (20 of 20); mutants 100 and 105 caught by ``test=registers,limit,arbiter,revision=b``;
- ``signoff run signoff/mrb.toml -D variant=revb --only design,bench``: design 14 of 14 and
  bench 16 of 16 items passed.

These were runs of single checks; no whole sign-off of revision B has run with the new list.

The whole runs' reports, shortened
----------------------------------

Revision A:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  rtl          6 of 6 items passed, 559 s
    PASS  lvs          7 of 7 items passed, 577 s
    PASS  equiv        6 of 6 items passed, 656 s
    PASS  coverage     3 of 3 items passed, 2381 s
    PASS  bench        16 of 16 items passed, 2385 s
    PASS  electrical   13 of 13 items passed, 2672 s
    PASS  slack        42 of 42 items passed, 2688 s
    PASS  ir           2 of 2 items passed, 4480 s
    PASS  gatesim      24 of 24 items passed, 4986 s
    PASS  clocks       16 of 16 items passed, 5439 s
    PASS  drc          3 of 3 items passed, 5961 s
    PASS  mutants      2 of 2 items passed, 6050 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 765 s
    SIGNOFF PASS mrb-reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Revision B:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 627 s
    PASS  equiv        6 of 6 items passed, 711 s
    PASS  bench        16 of 16 items passed, 1606 s
    FAIL  electrical   11 of 13 items passed, 2332 s
            fail slew/func/SS: 2 pins over; worst _092022__eco22551/B2 0.3263 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 2349 s
            fail setup/func/SS: -0.26848 ns (at least 0), u_regs.retention_limit[0]$_SDFFE_PP1P_/QN
            to u_ingress.packet_drop$_SDFFE_PP0P_/D; 157 of 35445 endpoints miss, by 16.66 ns in all
    FAIL  clocks       14 of 16 items passed, 4371 s
            fail slew/func/TT: 67.547 ps (at most 60), u_regs.retention_limit[3]$_SDFFE_PP1P_/CLK
    PASS  ir           2 of 2 items passed, 4547 s
    PASS  gatesim      24 of 24 items passed, 4938 s
    PASS  drc          3 of 3 items passed, 5906 s
    PASS  mutants      2 of 2 items passed, 6039 s
            note: survivor 100 (control), survivor 105 (control)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 846 s
    SIGNOFF FAIL mrb-revb (not signed off): 27 passed; failed: slack, clocks, electrical

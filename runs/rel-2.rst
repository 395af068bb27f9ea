Release run rel-2: ``make signoff`` of both revisions from one clean checkout
=============================================================================

Run rel-2 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 8c927c4, with an
empty build folder, placed beside the project's own checkout so that the sign-off's lock check
could compare the locked files. In one command it rebuilt revision A from the RTL and ran its whole
sign-off, the project's checks, the routed netlist's proof and the hand-off views with their
check; then it built revision B by the two ECO stages on that routed database, with ECO b in its
fourth form (match enables, form C of *Nampa-MRB specification*, section ECO b), and ran the same
for revision B with ``make revb-checks`` and both stages' proofs. The command ended in
``signoff: PASS``, after 3 hours 10 minutes on this machine (15 cores, 10.2 GB at most): 1 hour 33
minutes for revision A and 1 hour 37 minutes for revision B. Commit 8c927c4 differs from commit
7aaf2c9, whose ECO b form and bench it holds, only by dropping revision B's row from the pending
list, which is now empty.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Revision A, whole sign-off
     - SIGNOFF PASS, 29 checks passed (the lock check included); not applicable: frozen, antenna, rebuilt, levels, record
   * - Revision A, project's checks, proof, hand-off
     - ``make checks`` PASS; routed netlist proved, exit 0; hand-off check PASS, 176 items
   * - Revision B, ECO stages
     - ECO a: 171 added, 142 resized, 7 removed, 43 moved (313 of 400, 43 of 1,500); ECO b: 353 added, 45 resized, 7 removed, 15 moved (398 of 400, 15 of 1,500)
   * - Revision B, whole sign-off
     - SIGNOFF PASS, 30 checks passed (the lock and frozen checks included); not applicable: antenna, rebuilt, levels, record
   * - Revision B, project's checks, proofs, hand-off
     - ``make revb-checks`` PASS (both budgets, the frozen compare of memories and supply shapes, floorplan, scan chains, scan shift, reset state, SLVT share, port clocks); both stages' proofs exit 0; hand-off check PASS, 176 items

Revision A's routed DEF and synthesized netlist equal release 1.0's. A clean clone of commit
bed71b4, the commit of release 1.0, was built with ``make variant`` beside this run, and the two
DEFs have the same SHA-256 (a96197...c979e), as have the two netlists. The two GDS files differ in
1,674 bytes, the write times that the stream holds; KLayout's layout compare found the layouts
equal. Between the two commits revision A's RTL, constraints, layout scripts and settings did
not change. ECO b's stage gave the counts and slacks of trial 7.12 (``runs/revb-7.rst``) at every
step; trial 7.12's DEF was not kept, so the two were not compared byte for byte.

``--record`` rewrote revision B's rows of ``runs/signoff.csv`` with this run's figures (setup
slack, hold slack, ECO cells, cell area and the rest) and left revision A's as they were.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Setup slack, functional mode, SS / TT / FF (register paths)
     - +27.9 / +179.0 / +250.7 ps
     - +27.9 / +179.0 / +250.8 ps
   * - Output setup slack, SS
     - +66.2 ps
     - +66.8 ps
   * - Hold slack, functional mode, FF
     - +12.3 ps
     - +9.8 ps, ``u_ingress.match_enable[14]`` to the scan input of a reclaim length flop
   * - Clock pin slew at TT (at most 60 ps)
     - 32.7 ps
     - 37.8 ps, at ECO a's ``link_first`` of bank 1
   * - Port register skew at SS (at most 41.65 ps)
     - 21.7 ps
     - 25.7 ps
   * - Slew at SS (at most 320 ps)
     - met
     - met, worst 271.4 ps
   * - Static drop
     - 2.29% (16.0 mV)
     - 2.29% (16.0 mV)
   * - Coverage, lines and branches
     - 100% and 99.1%
     - 100% and 99.1%
   * - Mutants, all and control
     - 100% (30 of 30) and 100% (20 of 20)
     - 100% (30 of 30) and 100% (20 of 20), with the arbiter test in revision B's list
   * - Goals
     - 4 of 4 (throughput, die area)
     - 6 of 6 (707 of 800 added or resized, 57 of 3,000 moved, for both ECOs)
   * - Faults of the project's checks
     - 7 of 7 caught
     - 7 of 7 caught
   * - Synthesized cells, placed cells, cell area, wire length
     - 64,853, 81,601, 12,522 um2, 1.015 m
     - 65,468, 82,111, 12,586 um2, 1.035 m
   * - SLVT share
     - 4.14%
     - 4.13%

Revision B's worst setup path at SS is revision A's own, a count register of the register block,
so ECO b no longer limits the clock. Its worst hold path at FF is a scan path from a new match
enable, which met the limit with 9.8 ps. Every cause that run rel-1 named for revision B's misses
(setup at SS, the ``LIMIT`` flops' clock pin slew and the slew at one gate, and the budget) is
gone: no failing path, no clock pin over 37.8 ps and no pin over 271.4 ps remain, and ECO b used
398 of its 400 cells.

The whole runs' reports, shortened
----------------------------------

Revision A:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  rtl          6 of 6 items passed, 840 s
    PASS  electrical   13 of 13 items passed, 1438 s
    PASS  slack        42 of 42 items passed, 1442 s
    PASS  coverage     3 of 3 items passed, 1607 s
    PASS  bench        16 of 16 items passed, 1754 s
    PASS  clocks       16 of 16 items passed, 2499 s
    PASS  ir           2 of 2 items passed, 3215 s
    PASS  gatesim      24 of 24 items passed, 3318 s
    PASS  drc          3 of 3 items passed, 4051 s
    PASS  mutants      2 of 2 items passed, 4112 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 651 s
    SIGNOFF PASS mrb-reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Revision B:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 168 s
    PASS  frozen       6 of 6 items passed, 359 s
            note: clock_tree: frozen.except allows 48 changes
    PASS  lvs          7 of 7 items passed, 540 s
    PASS  equiv        6 of 6 items passed, 894 s
    PASS  electrical   13 of 13 items passed, 1477 s
    PASS  slack        42 of 42 items passed, 1483 s
    PASS  coverage     3 of 3 items passed, 2570 s
    PASS  bench        16 of 16 items passed, 2960 s
    PASS  clocks       16 of 16 items passed, 3150 s
    PASS  ir           2 of 2 items passed, 3293 s
    PASS  gatesim      24 of 24 items passed, 3689 s
    PASS  drc          3 of 3 items passed, 4307 s
    PASS  mutants      2 of 2 items passed, 4366 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 609 s
    SIGNOFF PASS mrb-revb: 30 passed; not applicable: antenna, rebuilt, levels, record

Both revisions' remaining checks (size, structure, grid, crossings, parasitics, corners,
routing, macros, power, exceptions, sdc, constrained) passed too and are left out above. Among
the notes that the sign-off printed for both revisions: the DRC deck ran on 94 of the die's 468
windows, the memories' timing, power and drop are estimates from typical views, the equivalence
checks compared with ``scan_en`` and ``test_mode`` at 0, and the mutant check set aside six
mutants by rule without proof.

The project's checks after each sign-off, shortened. The three proofs (revision A's routed
netlist, and each ECO stage's netlist against its patched RTL) ended with exit 0 and the verdict
EQUIVALENT, and are left out of the excerpt.

::

    checks: PASS                                  (revision A)
    check_handoff: PASS (176 items)               (revision A)
    signoff-reva: PASS
    PASS  ECO a cells added or resized: 313 (limit 400)
    PASS  ECO a cells moved: 43 (limit 1500)
    PASS  ECO b cells added or resized: 398 (limit 400)
    PASS  ECO b cells moved: 15 (limit 1500)
    PASS  memories: 17 in the reference, 0 moved, turned, swapped, added or removed
    PASS  supply net VDD: 53024 shapes in the reference, unchanged
    PASS  supply net VSS: 53900 shapes in the reference, unchanged
    PASS  slvt_share             4.13% SLVT (limit 32%)
    revb-checks: PASS
    check_handoff: PASS (176 items)               (revision B)
    signoff-revb: PASS
    signoff: PASS

The picture ``doc/layout_revb.png`` marks each stage's added, resized and moved cells on revision
B's routed layout (``make revb-picture`` in this run's build folder, at commit 49603d3, which adds
the target). ECO b's cells (red) lie in two clusters on the west side: one north of bank 4's cell
memory, beside the ingress match logic, and one in the group register strip between the cell
memories of banks 4 and 5. ECO a's cells (blue) lie mostly along the middle row, at the bank
arbiters.

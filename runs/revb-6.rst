Revision B, run revb-6: the whole sign-off of the best ECO database
===================================================================

Run revb-6 is ``make signoff-revb SIGNOFF_FLAGS=--record`` in a clean checkout of commit a153a52,
whose build folder held revision A's synthesis and routed layout from run reva-4, copied with
their dates. The ECO stages then built revision B from that database as in trials 3 and 5: ECO a
within its budget, and ECO b over it. The whole sign-off of that database ended in SIGNOFF FAIL
with 25 checks passed and four failed. ``runs/signoff.csv`` holds the figures that it recorded.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (reva-4)
     - Revision B (revb-6)
   * - Setup slack, SS, functional mode
     - +27.9 ps
     - -268.5 ps, 157 of 35,445 endpoints, -16.66 ns in all
   * - Setup slack, TT and FF
     - +153.5 ps, +204.0 ps
     - +74.7 ps, +203.9 ps
   * - Hold slack, FF
     - +12.3 ps
     - +12.4 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 32.7 ps
     - 67.5 ps at two ``LIMIT`` flops
   * - Slew at SS (at most 320 ps)
     - met
     - 326.3 ps at two pins of one ECO b gate
   * - Frozen table
     - not applicable
     - failed: its exceptions did not yet name ECO b's seven new registers of the I1 form (the table of commit c8eb538 names them; see below)
   * - Placed cells, cell area
     - 81,601, 12,522 um2
     - 82,176, 12,581 um2
   * - Cells added and resized by both ECOs (goal at most 800), moved (at most 3,000)
     -
     - 744 (591 added, 153 resized), 43 moved, goals met
   * - Static drop, DRC, LVS, router violations
     - 2.29%, clean
     - 2.29%, clean
   * - Coverage, mutants (all, control)
     - 100.0% and 99.1%; 100% and 100%
     - 99.8% and 98.8%; 96.7% and 90.0%, survivor 27
   * - Workload power at TT (estimate)
     - 146.8 mW
     - 146.9 mW

The failed checks come from ECO b. Its paths from the ``LIMIT`` flops in the register block to
the ingress's packet-drop and non-empty flops, and from the match to the stored length, miss
setup at SS, as trial 5 found in the layout tool (-305.8 ps there, -268.5 ps here). The two
``LIMIT`` flops that the tree builder never saw sit on the last leaf of ``ENABLE``, whose slew
at TT rises to 67.5 ps, and one ECO b gate has an input slew just over the limit, since the
budget left no room for a buffer. Every failing setup path starts at ECO b's logic: 129 of the 157 endpoints at the ``LIMIT`` flops, 13 at the group lengths, 11 at the match that feeds the stored length and 4 at the read-back of ``CONFIG``. None of the failing items lies in ECO a's logic.

Mutant 27 survived in revision B because revision B's parity run lacked the free-list test that
catches it in revision A. Commit dc0a6fa adds that test to revision B's parity run. It passes on
revision B, and it was not run in a mutant check of revision B.

With the table of commit c8eb538, ``signoff run signoff/mrb.toml -D variant=revb --only frozen`` on the same build passed, 6 of 6 items, with 19 new registers allowed on existing clock leaves.

The sign-off goals count both ECOs together and pass at 744 of 800. The stage report, which holds
each ECO to its own 400, fails ECO b at 432.

After the sign-off, ``make signoff-revb`` ran ``make revb-checks``: the floorplan, scan, shift, reset-state, SLVT (4.14%) and port-clock checks passed on revision B, the frozen compare passed, and the budget check failed on ECO b (432 of 400). Both stages' proofs ended in exit 0. Its hand-off step failed, because a rewrite of the ECO make include had dropped revision B's hand-off paths. With them put back (commit dc4900e), ``make handoff-views check-handoff REVISION=revb`` on the same build wrote every view and passed the check, 176 items.

The whole run's report, shortened:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 97 s
    PASS  size         2 of 2 items passed, 109 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  design       14 of 14 items passed, 240 s
    FAIL  frozen       5 of 6 items passed, 431 s
    PASS  equiv        6 of 6 items passed, 579 s
    PASS  crossings    8 of 8 items passed, 630 s
    PASS  lvs          7 of 7 items passed, 658 s
    FAIL  electrical   11 of 13 items passed, 2260 s
    PASS  parasitics   3 of 3 items passed, 2264 s
    FAIL  slack        41 of 42 items passed, 2271 s
    PASS  corners      11 of 11 items passed, 2273 s
    PASS  power        4 of 4 items passed, 2463 s
    PASS  routing      6 of 6 items passed, 2780 s
    PASS  macros       15 of 15 items passed, 2780 s
    PASS  coverage     3 of 3 items passed, 2821 s
    PASS  bench        16 of 16 items passed, 3299 s
    PASS  rtl          6 of 6 items passed, 3332 s
    PASS  exceptions   3 of 3 items passed, 3863 s
    FAIL  clocks       14 of 16 items passed, 3865 s
    PASS  sdc          21 of 21 items passed, 3870 s
    PASS  constrained  19 of 19 items passed, 3873 s
    PASS  ir           2 of 2 items passed, 4286 s
    PASS  gatesim      24 of 24 items passed, 4577 s
    PASS  drc          3 of 3 items passed, 5405 s
    PASS  mutants      2 of 2 items passed, 5584 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 932 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mrb-revb (not signed off): 25 passed; failed: frozen, slack, clocks, electrical; not applicable: lock, antenna, rebuilt, levels, record

Release run rel-3: ``make signoff`` of both revisions with ECO c
================================================================

Run rel-3 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 38a709a, with an
empty build folder, beside the project's own checkout so that the sign-off's lock check could
compare the locked files. In one command it rebuilt the flow's layout from the frozen RTL, made
revision A by ECO c on it, and ran revision A's whole sign-off, ``make reva-checks``, the proofs of
the flow's routed netlist and of the ECO c stage, and the hand-off views with their check; then
it made revision B by ECO a, ECO b and ECO c on the flow's layout and ran the same for revision B
with ``make revb-checks`` and the three stages' proofs. The command ended in ``signoff: PASS`` after 3 hours 56 minutes on this machine (15 cores): 1 hour 57 minutes for revision A and 1 hour 59 minutes for revision B. CI and ``make setup-mutants`` ran beside it at the lowest priority during revision A's part.

Two earlier starts of the same command did not count. The first, at commit 2bdadec, ended in the
sign-off's design check, which allows twelve bench runs and found thirteen; the lists were cut
back to twelve (commit 38a709a). The second was started before every process of the first had
ended, and the first's sign-off wrote into the new build folder, so it was stopped and the clone
and build folder made afresh.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Flow layout
     - routed DEF equal byte for byte to that of run rel-2 (SHA-256 a96197...), so also to release 1.0's
   * - Revision A, ECO c stage
     - 34 added, 36 resized, 1 removed, 8 moved (70 of 400, 8 of 1,500); routed DEF equal to that of ``runs/ecoc-2.rst``
   * - Revision A, whole sign-off
     - SIGNOFF PASS, 30 checks passed (lock and frozen included); not applicable: antenna, rebuilt, levels, record
   * - Revision A, project's checks, proofs, hand-off
     - ``make reva-checks`` PASS (ECO c budget, frozen compare of memories and supply shapes, floorplan, scan chains, scan shift, reset state, SLVT share 4.14%, port clocks); the flow's routed netlist and the ECO c stage proved, exit 0 both; hand-off check PASS, 176 items
   * - Revision B, ECO stages
     - ECO a: 171 added, 142 resized, 7 removed, 43 moved (313 of 400); ECO b: 353 added, 45 resized, 7 removed, 15 moved (398 of 400), its routed DEF equal to rel-2's; ECO c: 44 added, 30 resized, 8 moved (74 of 400), its routed DEF equal to that of ``runs/ecoc-2.rst``
   * - Revision B, whole sign-off
     - SIGNOFF PASS, 30 checks passed (lock and frozen included); not applicable: antenna, rebuilt, levels, record
   * - Revision B, project's checks, proofs, hand-off
     - ``make revb-checks`` PASS (the three stages' budgets, the frozen compare, floorplan, scan chains, scan shift, reset state, SLVT share 4.13%, port clocks); the proofs of ECO a, ECO b and ECO c exit 0; hand-off check PASS, 176 items

``--record`` rewrote both revisions' rows of ``runs/signoff.csv`` with this run's figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Setup slack, functional mode, SS / TT / FF (worst path of each)
     - +27.9 / +178.4 / +251.9 ps
     - +27.9 / +178.1 / +250.8 ps
   * - Output setup slack, SS
     - +66.0 ps
     - +66.5 ps
   * - Hold slack, functional mode, FF
     - +12.2 ps, ``u_ingress.stage_data[17]`` to the scan input of ``u_ingress.head_cell[47]``
     - +9.8 ps, ``u_ingress.match_enable[14]`` to the scan input of a reclaim length flop, as in rel-2
   * - Clock pin slew at TT (at most 60 ps)
     - 32.7 ps
     - 37.8 ps, at ECO a's ``link_first`` of bank 1
   * - Port register skew at SS (at most 41.65 ps)
     - 21.8 ps
     - 25.6 ps
   * - Slew at SS (at most 320 ps)
     - met, worst 271.4 ps
     - met, worst 271.4 ps
   * - Static drop, VDD / VSS
     - 2.17% / 2.29% (16.0 mV)
     - 2.17% / 2.29% (16.0 mV)
   * - Coverage, lines and branches
     - 100% (907 of 907) and 99.1% (314 of 317)
     - 100% (918 of 918) and 99.1% (316 of 319)
   * - Mutants, all and control
     - 100% (30 of 30) and 100% (20 of 20)
     - 100% (30 of 30) and 100% (20 of 20)
   * - Bench and gate-level runs
     - 12 runs, ``drain,group_race`` among them; gate-level 24 of 24
     - 12 runs, ``drain,group_race`` and ``registers,limit,arbiter,limit_stream`` among them; gate-level 24 of 24
   * - Goals
     - 6 of 6: throughput, die area, ECO c 70 of 400 and 8 of 1,500 moved
     - 6 of 6: throughput, die area, the three ECOs together 779 of 1,200 and 64 of 4,500 moved

Neither revision's sign-off drew a mutant on ECO c's line (``mrb_ingress.sv`` line 397 in revision A,
413 in revision B); the nearest, on the port setup pointer two lines below, was caught in both.
ECO c's own mutants are in ``runs/ecoc-3.rst``.

ECO c layout stages
===================

ECO c (``eco/eco_c.patch``, form P of *Nampa-MRB specification*, section ECO provisions, ECO c)
was laid out once in each revision, as the scripted stages of ``tools/eco_flow.mk`` build it:
revision A's on the flow's routed database as rebuilt for run rel-2, and revision B's on ECO b's
routed database of run rel-2. Both stages take ECO b's settings. The first build was judged at
the global route and went on to routing in the same run, since both stages met setup and hold
there. Revision A's stage was built a second time after a make rule had rewritten its RTL copy,
and its DEF came out equal byte for byte.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Cells at the start, fillers aside
     - 89,498
     - 90,008
   * - Netlist update
     - 33 added, 1 removed
     - 42 added
   * - After repair and routing
     - 34 added, 36 resized, 1 removed, 8 moved
     - 44 added, 30 resized, 8 moved
   * - Budget (``scripts/eco_budget.py``)
     - 70 of 400, 8 of 1,500: PASS
     - 74 of 400, 8 of 1,500: PASS
   * - Added cells by kind
     - 9 OA33, 8 INV, 4 OA331, 2 AND3, 2 AO32, 2 OR2, one each of AND2, AO33, AO332, BUF, OA21, OA332, OR3
     - 18 INV, 4 AO32, 3 AO33, 3 OA33, 3 OA331, 2 AND2, 2 AO331, 2 BUF, 2 OA332, 2 OR2, one each of AOI22, OA211, OR3
   * - Resized cells by kind
     - 15 INV, 6 scan flops, 5 NOR2, 2 NAND2, one each of AND2, BUF, BUFx6f, HB1, OA332, OAI22, OR2, XOR2
     - 14 INV, 4 scan flops, 3 BUFx4f, 2 AND4, 2 BUF, 2 NAND2, one each of AND2, MAJ, NOR2
   * - Place of the added cells
     - x 17.6 to 33.9 um, y 97.5 to 168.5 um, around the port setup flop at (44.1, 103.7) um
     - x 21.4 to 33.9 um, y 39.2 to 117.7 um, along the group strip's flags

ECO c adds no register, so no clock leaf or scan chain changed, and the stages' chain lists keep
their lengths (16,269 scan flops in revision A, 16,317 in revision B). The resized scan flops
keep their leaves.

Slack
-----

The stage's own timing, from each stage's ``layout.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
   * - New cells at the global route
     - setup -16.2 ps, TNS -53.5 ps, hold 15.0 ps
     - setup -16.0 ps, TNS -80.3 ps, hold 10.8 ps
   * - After one setup repair round
     - setup 13.6 ps, hold 15.0 ps (70 cells added or resized)
     - setup 13.4 ps, hold 10.8 ps (74)
   * - Hold repair
     - nothing to repair
     - nothing to repair
   * - Routed and extracted
     - setup 21.7 ps, hold 12.8 ps, 0 router violations, no antenna break
     - setup 21.6 ps, hold 10.6 ps, 0 router violations, no antenna break

The failing ends at the global route were on the new path from the setup's group register
through the pick to the port setup flop, as the comparison of the forms foresaw (review case B23).

The sign-off's timing checks on each revision's files (``signoff run ... --only
slack,clocks,electrical``, trial runs ``reva-c1`` and ``revb-c2``; revision B's first trial read
ECO b's files, because the stage target does not copy its result to ``build/revb/``, and was
stopped):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A with ECO c
     - Revision B with ECO c
     - Run rel-2, for comparison (A, B)
   * - Setup at SS, worst path
     - +27.9 ps, ``u_regs.g_counter[4].count[0]`` to ``count[31]``
     - +27.9 ps, the same path
     - +27.9, +27.9 ps
   * - Hold at FF
     - +12.2 ps
     - +9.8 ps
     - +12.3, +9.8 ps
   * - Worst setup path into the port setup flop at SS
     - +64.5 ps, from ``u_ingress.setup_one_group[1]``
     - +51.3 ps, from ``u_ingress.setup_one_group[1]``
     - not timed before, the path is new
   * - Hold into the port setup flop at FF
     - +19.3 ps
     - +19.5 ps
     -
   * - Clock pin slew at TT
     - 32.7 ps
     - see below
     - 32.7, 37.8 ps
   * - Port register skew at SS
     - 21.8 ps
     - see below
     - 21.7, 25.7 ps
   * - Worst slew at SS
     - 271.4 ps (limit 320)
     - 271.4 ps
     - 271.4, 271.4 ps
   * - Checks
     - slack 42 of 42, clocks 16 of 16, electrical 13 of 13: PASS
     - slack 42 of 42, electrical 13 of 13: PASS; clocks see below
     -

Proofs
------

``make reva-equiv`` and ``make revb-equiv-c`` proved each stage's routed netlist equal to its
patched RTL (exit 0 both).

Bench
-----

``make bench`` (revision A with ECO c, 13 runs) and ``make bench-revb`` (revision B with ECO c,
14 runs) passed every run. In ``+test=group_race`` the setup watch counted 4 commits that met a
first cell in I2 in each revision, and no packet was lost or mismatched.

Pictures
--------

``make reva-picture`` draws ``doc/layout_reva.png`` and ``make revb-picture`` ``doc/layout_revb.png``,
from the routed DEF and the stages' change lists.

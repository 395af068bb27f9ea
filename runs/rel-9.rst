Run rel-9: revision A with the free past a closed head bank
===========================================================

Run rel-9 is ``make signoff-reva`` in a clean clone of commit 6202520, beside the project's own
checkout so that the lock check could compare the locked files. Revision B was left out, because
its ECO b stage needs more than its budget on every layout tried (``runs/revb-9.rst``).

The clone's first ``make signoff-reva``, started at 06:24, built synthesis, the flow's layout and
revision A's ECO c, and its sign-off was stopped after a few minutes because it had been started
without ``SIGNOFF_FLAGS=--record``. A dry run of make on the clone then ran the sign-off itself for
half an hour, since make runs the lines that call it again, and it was stopped too. At 07:31
``make signoff-reva SIGNOFF_FLAGS=--record`` took the built stages as they were (their inputs'
checksums had not changed) and ran the sign-off, the project's checks, the proofs and the hand-off
views. An earlier clean clone, of commit 1ac6b67 with a six-cell pick level, was stopped in its
ECO c stage when the trace of review case C14 showed that the pick was not the cause.

Result
------

The sign-off ended ``SIGNOFF FAIL``. Every check passed except ``ir``, where VSS dropped 2.54%
against the 2.5% limit::

    VDD  Worstcase IR drop: 1.54e-02 V   Percentage drop: 2.20 %
    VSS  Worstcase IR drop: 1.78e-02 V   Percentage drop: 2.54 %

The worst VSS point is ``clkbuf_leaf_59_clk`` at x 32.5 um, y 43.7 um, between the link memories
of banks 4 and 5 and inside the M7-free band, where the wide M6 straps are cut back to the
innermost M7 strap on each side. Run rel-8's layout of commit 7598e0e dropped 2.24% there, with its
worst VSS point at bank 0's link memory. The RTL change moved the placement, and a layout with the
M6 straps carried across the band (which lowered run rel-6's drop from 2.59% to 2.24%) was not run
on this commit for lack of time. So revision A is not signed off at this commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
   * - Whole sign-off
     - SIGNOFF FAIL: ir 1 of 2 items; the other checks passed (see below)
   * - Setup slack at SS, hold slack at FF (func)
     - +33.8 ps, +5.9 ps
   * - Static drop, VDD / VSS
     - 2.20% / 2.54% (limit 2.5%)
   * - Placed cells (fillers, taps and memories aside)
     - about 108,600
   * - Mutants, all and control
     - 27 of 30, 18 of 20; survivors 21, 28, 32 and control 96 and 102, as in run rel-8
   * - ECO c
     - 57 added, 32 resized, 1 removed, 16 moved (89 of 400); +2.0 ps after routing in the layout
       tool

Checks that passed, in the order of the log: lock, placement, size, design, structure, grid,
crossings, frozen, lvs, equiv, electrical, parasitics, slack (42 items), corners, macros, rtl,
coverage, power, bench (16 items), exceptions, clocks, sdc, constrained, routing, gatesim, drc,
mutants and goals, and in the second run the seven fault runs. After the sign-off, ``make reva-checks``
(floorplan, scan, shift, reset state, SLVT share 9.81%, port clocks, ECO c's budget and frozen
compare), the proofs of the flow's routed netlist and of ECO c (eqcheck exit 0, equivalent) and the
hand-off check (176 items) passed, and ``signoff-reva`` ended ``FAIL: sign-off``.

The reclaim change
------------------

The change frees the successor alone when the head's bank cannot take a returned cell, the second
is valid and every member port has read the head and the successor (*Nampa-MRB specification*,
section Reclaim). A trace of group 0x01 on the load of C14 (seed 2) had shown four decisions in a
row against a closed head bank while the port read the chain full. On the bench of commit 529c72b
and this RTL, ``test=rounds`` met every judged window of inputs 1 to 10 in both revisions, and
input 10 alone met at seeds 2, 3 and 7 in both, where the RTL of run rel-8 failed input 10 in
revision B at the default seed and in revision A alone at seeds 2 and 3 (843 to 876 cells in per
1,000 cycles). ``make bench``, ``make bench-revb`` and ``make sustained`` passed on this RTL in the
clone where it was made. The review of the change gave cases C16 to C21 of *Nampa-MRB design
review*.

Revision B's ECO stages on this layout (``make revb-a revb-b`` in the same clone, beside the
sign-off) are in ``runs/revb-9.rst``: ECO a met its budget with +16.6 ps, ECO b needed 404 cells.

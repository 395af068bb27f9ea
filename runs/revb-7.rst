Revision B, ECO trials 7.1 to 7.12: ECO b in a fourth form
==========================================================

Trials 7.1 to 7.12 are ``make revb-b`` runs of the ECO b stage on ECO a's routed database, which
each rebuild found unchanged (DEF equal byte for byte to run rel-1's). They tried three
structures of a fourth form, in which each group's retained length is compared with ``LIMIT`` in
a cycle of its own, and the stage settings that the first results pointed at. The last trial
closes: +21.6 ps after routing, with 398 cells added or resized. All slacks are the layout
tool's, at SS with extracted parasitics. Every trial used 4 threads. Trials 7.1 to 7.11 ran on
working copies of the patch and the stage settings, which the table describes and which were
not committed; trial 7.12 is the state of commits b58adbe and 51862fe.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 9 9 13 9 8 7

   * - Trial
     - Form and stage settings
     - Netlist update
     - Setup at the global route
     - Setup after the last repair, global route
     - Added, resized, moved at the end
     - Setup routed (TNS)
     - Router violations
     - Budget
   * - 7.1
     - A: flags picked into the I1 drop, ``LIMIT`` read in the register block, whole channels kept free, hold margin 15 ps
     - 319
     - -698.5
     - -366.3
     - 410, 48, 0
     - -281.7 (-2.7 ns)
     - 0
     - 458 FAIL
   * - 7.2
     - A as one OR of the match with each flag, a copy of ``LIMIT``, channels not kept free, hold margin 5 ps
     - 369
     - -431.6
     - -198.8
     - 397, 10, 0
     - -187.4 (-0.6 ns)
     - 81
     - 407 FAIL
   * - 7.2k
     - as 7.2, whole channels kept free
     - 369
     - -629.8
     - -481.8
     - 507, 38, 4
     - -421.2 (-7.6 ns)
     - 566
     - 545 FAIL
   * - 7.3
     - flags masking each group's hit
     - 585 added, 147 removed
     - not reached
     -
     -
     -
     -
     - stopped
   * - 7.4
     - B: flags picked into an I2 flag on the stage clock, only bank gaps kept free
     - 335
     - -529.0
     - -171.6
     - 394, 11, 1
     - -139.5 (-0.4 ns)
     - 0
     - 405 FAIL
   * - 7.4a
     - A with the copy and gap settings of 7.4
     - 330
     - -534.3
     - -328.5
     - 389, 46, 0
     - -293.9 (-1.5 ns)
     - 0
     - 435 FAIL
   * - 7.5
     - B, registers beside their references, hold repair only where a path misses, setup repair on the worst tenth
     - 335
     - -599.7
     - -219.8
     - 359, 1, 0
     - -176.0 (-0.4 ns)
     - 0
     - 360 PASS
   * - 7.6
     - B with the I2 flag on the core clock, setup repair may buffer
     - 331
     - -599.3
     - -242.3
     - 362, 2, 0
     - -182.7 (-0.3 ns)
     - 0
     - 364 PASS
   * - 7.7
     - B with one I2 flag for each quarter of the groups
     - 360
     - -490.2
     - -169.6
     - 382, 2, 0
     - -165.3 (-0.7 ns)
     - 0
     - 384 PASS
   * - 7.8
     - B with the flags and the I2 flag beside the match logic, registers exempt from the gap rule
     - 331
     - -464.7
     - -56.7
     - 351, 2, 0
     - -19.7 (-45 ps)
     - 0
     - 353 PASS
   * - 7.9
     - C: match enables, placed beside the match logic
     - 325
     - -605.3
     - -70.2
     - 343, 1, 1
     - -29.1 (-0.2 ns)
     - 0
     - 344 PASS
   * - 7.10
     - C with each enable beside its group's non-empty flag and length registers
     - 325
     - -500.3
     - -73.6
     - 352, 2, 0
     - -40.8 (-0.3 ns)
     - 0
     - 354 PASS
   * - 7.10n
     - as 7.10 without the copy of ``LIMIT``
     - 316
     - -640.1
     - -98.5
     - 332, 2, 0
     - -79.3 (-0.7 ns)
     - 0
     - 334 PASS
   * - 7.12
     - as 7.10 with one cell kept for hold repair and a 5 % slew margin
     - 325
     - -500.3
     - +13.5
     - 353, 45, 15
     - +21.6 (0)
     - 0
     - 398 PASS

A trial 7.11 repeated 7.10 with ``-max_passes 1`` on setup repair and gave the same layout, so
the option was left out. A run of 7.6 with the budget raised to 1,000 closed at +18.2 ps with
464 cells, which showed that form B's structure was near and its budget was not.

Form A (trials 7.1, 7.2, 7.4a) joins the pick of the matched group's flag to the match in I1.
Its worst path runs from ``head_cell`` through the match into new AND-OR gates that sit between
the match logic and the flags, 50 to 100 um apart, and misses by 190 to 290 ps. Trial 7.2 also
showed where the router violations of ECO b come from: with the channels open, 81 violations lay
in the 8 um gap between bank 4's cell and link memories (x 17.8 to 25.8 um, y 70 to 95 um), and
with the whole channel closed, 234 cells were moved up to 75 um away and the router left 566.
From 7.4 on, only the gap is kept free, and no trial had a router violation.

Form B (trials 7.4 to 7.8) registers the pick in an I2 flag. It misses by 140 to 180 ps while
the flags sit beside the groups, because the match logic of all 32 groups lies around
(20, 105) um, at the upper end of the group strip, and the pick then spans the strip:

::

    843.8  _084183_/Y      INVx1    (20.1, 101.3)  a match term
   1023.8  OA332x1 (new)            (19.3,  46.4)  +180.0 ps, 13.2 fF
   1158.0  OA211x2 (new)            ( 5.8, 112.9)  +134.1 ps
   1245.8  u_ingress.stage_over/D                  required 1063.1, slack -182.7

With the flags beside the match (7.8) it misses by 19.7 ps, but its gates still load revision A's
match nets. The first review of the form found both causes and proposed form C.

Form C (trials 7.9 to 7.12) takes each group's flag into the match as its enable, so the match
path of revision A gains neither a gate nor a load. Its new paths are the compares, one cycle
each, from the length registers and the copy of ``LIMIT`` to the enables. With the enables beside
the match logic (7.9), the compare of group 30 crossed about 60 um twice and missed by 29.1 ps.
With each enable beside its group's own registers (7.10) the compares are short, and what was
left were revision A's paths whose length registers now drive the compares (a slot clock gate of
reclaim, -24.1 ps). The setup repair fixed them with 50 resized cells, but its round was taken
back because it passed the share left after the hold reserve by four cells. Trial 7.12 keeps one
cell for hold repair, which needed one in every trial of form C, and the round stood.

Trial 7.12, the form and settings of commit b58adbe and 51862fe:

::

    new netlist: 325 added, 7 removed, 0 resized, 0 moved
    slack new cells at the global route: setup -500.3 ps, hold -8.2 ps
    after slew repair: 352 added, 7 removed, 2 resized, 0 moved
    slack repair round 1, 397 cells added or resized: setup 13.4 ps, hold -8.6 ps
    slack hold repair: setup 13.4 ps, hold 10.6 ps
    after repair: 353 added, 7 removed, 45 resized, 15 moved
    route: 0 violations after detailed routing
    slack routed and extracted: setup 21.6 ps, hold 10.2 ps, setup TNS 0.0 ps
    PASS  ECO b cells added or resized: 398 (limit 400)

Its worst setup paths are revision A's own (a register counter at +21.6 ps, an egress candidate
at +26.5 ps), and its worst hold paths are the scan hops from the new enables at +10.2 ps. The
40 new flops sit on the clock leaves of their references: the copy of ``LIMIT`` on group 18's
(leaf 213), each enable on its group's (leaves 202, 203, 206, 213, 194 and 195). Chain lengths
grow to at most 1,100 flops. The clock pin slew of the new flops at TT, and every other sign-off
check, were not measured in these trials.

Not checked in these trials: the equivalence proofs, the sign-off checks and the bench. Release
run rel-2 (``runs/rel-2.rst``) rebuilt trial 7.12's stage from a clean checkout with the same
counts and slacks, and ran them all: both proofs exit 0, SIGNOFF PASS for revision B, and clock pin
slew at TT of at most 37.8 ps.

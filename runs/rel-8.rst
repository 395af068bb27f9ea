Run rel-8: ``make signoff`` of the eight-cell chain and the new pick
=====================================================================

Run rel-8 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7598e0e, with an
empty build folder, beside the project's own checkout so that the lock check could compare the
locked files. It started at 23:38 and ended at 02:35 with ``signoff: FAIL: signoff-revb``. Two earlier starts, of commits f38cbf0
and 278941e, were stopped after 20 and 30 minutes, because the review of the pick (case C7) and
then the eight-cell chain (case C8) changed the RTL.

Revision A's sign-off ended ``SIGNOFF PASS mrb-reva: 30 passed`` after 2 hours 15 minutes of checks, the fault runs included. ``make reva-checks``, the proofs of the flow's routed netlist and of ECO c (eqcheck exit 0) and the hand-off check (176 items) passed, and ``signoff-reva`` ended PASS.

Revision B was not signed off. Its ECO stages ran on the new layout: ECO a added 222 cells and
resized 21, within its budget, but its routed setup slack was -379.7 ps in the layout tool's
timing, and ECO b needed 406 cells (396 added, 10 resized) against its 400 and left -389.1 ps.
The budget check stopped ``make revb`` there, so revision B's sign-off, checks and proofs did not
run. ``signoff/pending`` lists both stages.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
   * - Whole sign-off
     - SIGNOFF PASS, 30 passed (lock, frozen, goals, ir and the seven fault runs included); not applicable: antenna, rebuilt, levels, record
   * - Setup slack at SS, hold slack at FF
     - +31.8 ps, +9.0 ps
   * - Static drop, VDD / VSS
     - 2.16% / 2.24%
   * - Clock pin slew at TT, port register skew at SS
     - met in the clocks check (16 of 16); the figures were not read out
   * - Power at TT on the workload
     - 149.6 mW
   * - Placed cells (fillers, taps and memories aside)
     - 107,800
   * - Coverage, lines and branches
     - passed (3 of 3 items)
   * - Mutants, all and control
     - 27 of 30, 18 of 20 (bars 26 and 14)
   * - ECO c
     - 57 added, 25 resized, 1 removed, 7 moved (82 of 400); +4.9 ps after routing in the layout tool

The flow's layout of this commit placed 107,744 cells at 63.2% of the frozen core, and met
setup by +23.6 ps and hold after detailed routing with no router violation (the layout tool's
figures).

Revision B's ECO a
------------------

The worst path of ECO a runs from the core reset synchronizer's output through the reset's
buffer tree into the new logic of bank 6's arbiter and ends at its ``link_first`` flop::

    u_core_reset.retime2_n ... rebuffer7332/Y (INVx1)        745.7
    load_slew26516/Y (BUFx3)                          101.5  847.2
    _112757__eco26416/Y (AND3x1)                       88.9  936.1
    _113157__eco26406/Y (AND5x1)                      119.9 1055.9
    eco26390/Y (INVx1)                                139.7 1195.6
    _135722__eco26391/Y (AO331x1)                     109.7 1305.3
    g_bank[6].u_bank.u_arbiter.link_first/D                  1411.0
    slack (VIOLATED)                                        -379.7

The new cells are placed at the mean place of their neighbours, and here that left weak cells
driving long wires between the reset tree and bank 6. The stage's repair added 171 cells and
still left -355 ps. On run rel-7's layout the same stage ended at +20.8 ps, so the stage is as
sensitive to the flow's layout as ECO b's budget (``runs/rate-2.rst``). Placing ECO a's new cells
beside the arbiter that they feed, rather than at the mean of all their neighbours, is the next
step; it was not tried.

Five mutants survived in revision A. Mutants 21 and 28 change the round-robin pointer of the fetch
requests, and control mutant 102 (101 in run rel-7) cannot change an output, as the README argues.
Mutant 32 inverts a bit of group 4's noted port, and control mutant 96 clears group 4's held flag
in every cycle. Both only change which deep group the pick serves first, and no test catches them
yet. Control mutants 90 and 99 of run rel-7 were caught, by ``test=parity_heads``. ``--record``
rewrote revision A's rows of ``runs/signoff.csv``.

The drop lines of revision A, from the ``ir`` check's logs::

    VDD  Worstcase IR drop: 1.51e-02 V   Percentage drop: 2.16 %
    VSS  Worstcase IR drop: 1.57e-02 V   Percentage drop: 2.24 %

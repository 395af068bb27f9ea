Reclaim pick under skewed loads
===============================

With the six-cell chains of ``runs/rate-3.rst``, two rated loads of the review still filled the
buffer (*Nampa-MRB design review*, cases C4 and C5). In C4, 16 two-port groups with 0x03 at a
quarter of the cells, the round-robin pick gave 0x03 a decision only every 9 to 13 cycles, its
chain filled and the last member's read of the tip was lost. In C5, 22 groups with short
packets, the fetch lanes reached five requests and the throttle stalled I2.

A probe copy of the bench (not in the tree) counted the decision outcomes and every read of a
tip that found the chain full. On commit acffaed, before the change, input 7 of
``test=rounds`` (C4's load) lost the tip of 0x03 twice
before cycle 8,000 and the group held 733 cells by then and 2,011 by cycle 24,000. Input 8
(C5's load) lost the tip of 0x01 once, with 523 cells held at cycle 8,000, and the throttle
stalled I2 in 556 of those 8,000 cycles.

The fix
-------

Four rules of *Nampa-MRB specification*, section Reclaim, changed.

- The pick serves first the candidates whose chain holds three cells or more (commit b251e58).
- A request for a fetch goes out only while both lanes hold three requests or fewer, so a lane
  holds four at most and the throttle at five does not fire. Each lane asserts the bound.
- A group whose last decision held, because a member port's pointer equalled the head, is not
  served first until that port moves in the group (commit 278941e). The review of the first two
  rules found that a deep group with a member at its head stayed marked by a faster member and
  kept winning the pick while freeing nothing (case C7), which wasted up to 1,594 of 4,000
  decisions and left groups with short chains waiting without bound.
- Each chain holds up to eight cells instead of six (commit 7598e0e), because six still lost a
  tip in revision A's input 8 (case C8), as the trace below shows.

Results in the simulator
------------------------

The tree's ``make rounds`` and ``make sustained`` runs of commit 278941e, started by hand from
the project's bench binaries:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``test=rounds`` inputs 1 to 6 (5 in revision A)
     - met, at most 32 cells in a group
     - met, at most 32
   * - input 7 (C4)
     - met, at most 25 cells in a group (2,011 before)
     - met, at most 23
   * - input 8 (C5)
     - missed: 731 to 737 in, 2,016 cells in one group from cycle 16,000
     - met, at most 9 cells
   * - ``test=sustained``
     - every judged window met
     - every judged window met, window 13 included (999 before)

The same runs of commit 7598e0e, with eight cells, met every judged window of inputs 1 to 8 in
both revisions, with at most 32 cells in a group (input 8: 11 in revision A, 9 in revision B),
and ``test=sustained`` met every judged window in both. Input 9, the 28 pairs with packets of 1
to 16 cells, was added for the held flag (review case C12): without the flag it filled the
buffer in both revisions (ingress 964 and 970), and with it it met 1,000 and 250 with at most 32
cells in a group, in bench copies that ran input 9 alone on the six-cell RTL.The tree's ``test=rounds`` of commit
e350708, with input 9 and eight cells, then met every judged window of inputs 1 to 9 in both
revisions (input 9: at most 23 cells in a group in revision A and 34 in revision B).

``make model`` passed at commit 7598e0e with the pipeline model's chain at eight levels, and
every variant failed as expected.

Input 8 alone, from a fresh start of the draws, for 16,000 cycles (a group holding more than
1,000 cells by cycle 16,000 counts as a failure), and input 7 alone for 32,000 cycles:

.. list-table::
   :header-rows: 1

   * - Revision A, seeds
     - Input 8, seeds 2 to 41
     - Input 7, seeds 2 to 21
   * - Round-robin pick (acffaed)
     - 40 failed
     - not run
   * - Deep groups first, lanes at three (b251e58)
     - 11 failed
     - 1 of 18 failed (seed 8)
   * - With the held note (278941e)
     - 8 failed
     - 2 failed (seeds 12 and 17)
   * - Eight cells (7598e0e)
     - none failed, at most 16 cells in a group
     - none failed, at most 27

The reviewer's own loads of case C7, seed 7 and lengths of 1 to 16 cells, kept the ingress at
1,000 with at most 24 to 48 cells in a group with the held note, against 728 to 930 without it,
and revision B's 28 pairs at ``LIMIT`` = 1 dropped nothing.

What is still lost
------------------

A trace of input 8 at seed 5 (commit b251e58's rules) showed the failing case. Group 28, the
one-port group, had no other deep candidate beside it, and four decisions in a row, from cycle
2,482 on, could not go ahead because the head's bank 5 could not take a returned cell. Its port
read on, the chain reached six cells and the port's read of the tip was lost at cycle 2,497.
From then on only fetches extend the chain, one cell per round trip, which is slower than the
port reads, so the buffer fills (case C8). The review found the same on a load of two one-port
groups at 200 cells per 1,000 cycles, on the commit before the pick too. Two more cells give the
chain room for such a run of blocked decisions, which is why the depth went to eight.

Cost
----

Synthesis of commit 278941e gave 86,246 cells (18,608 registers, 26,068.5 um2) against 84,685
for commit 6544e77, and met the clock by 3 ps by its own estimate, with the latest path from a
chain valid bit into a chain level. With eight cells (commit 7598e0e) it gave 90,511 cells
(19,376 registers, 26,725.6 um2) and met the clock by 6 ps, with the latest path from the
ingress's first-enable flag into a fetch lane's count.

Not checked
-----------

- No proof bounds a group's backlog. The review of the eight-cell chain found a rated load that
  still loses a tip and fills the buffer (case C14): groups 0x01 and 0x02 at 5/25 of the cells
  beside 15 pairs with packets of 1 to 16 cells, where the ingress fell to 838 to 882 once the
  buffer had filled at seeds 2 and 3. No input of ``test=rounds`` has that load yet.
- The held note was measured on the loads above only.

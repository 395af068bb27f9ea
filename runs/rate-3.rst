Reclaim under varied group order and packet lengths
===================================================

The three-cell chains of ``runs/rate-2.rst`` kept up with loads whose groups came in a fixed
rotation with packets of one length. Once the group order or the lengths varied from round to
round, the member ports of a group got more than three cells ahead of its head, a read of the
chain's tip found the chain full and taught nothing, and when that was the last member's read of
the tip, only fetches could extend the chain again, one cell per round trip. The ports read
faster than that, so the group's decisions waited for successors for as long as the load lasted.
The buffer filled within about 10,000 cycles and the ingress fell to 760 to 840 cells per 1,000
cycles in revision A and 813 to 845 in revision B.

The fix
-------

Each group's chain now holds up to six cells after its head (commit 6544e77). The learning and
free rules are unchanged. The fetch request compares the retained length with the successor's
valid bit, which is the tip's level whenever a fetch is wanted, so the level encoder stays off the
fetch path. *Nampa-MRB specification*, section Reclaim, gives the condition under which a tip is
lost.

Depths tried in the simulator
-----------------------------

A probe copy of the bench (not in the tree) ran four round loads for 40,000 cycles each: four
two-port groups with order and length drawn each round (1), the same with 8-cell packets (2), a
fixed rotation with lengths drawn (3), and four one-port groups (4). The figure is the lowest
ingress in cells per 1,000 cycles over windows 3 to 10, with the largest ``RETAINED`` of a group
in brackets. "Learn in a free" lets a read of the tip join a full chain when a free in the same
cycle makes room.

.. list-table::
   :header-rows: 1

   * - Chain
     - Load 1
     - Load 2
     - Load 3
     - Load 4
   * - 3 cells (commit 4635d2d)
     - 757 (542)
     - 754 (711)
     - 758 (633)
     - 834 (624)
   * - 3 cells, learn in a free
     - 754 (568)
     - 759 (713)
     - 763 (777)
     - 833 (535)
   * - 4 cells, learn in a free
     - 1,000 (1,177, filling)
     - 1,000 (18)
     - 1,000 (18)
     - 821 (1,098)
   * - 5 cells, learn in a free
     - 1,000 (29)
     - 1,000 (18)
     - 1,000 (18)
     - 1,000 (26)
   * - 6 cells
     - 1,000 (29)
     - 1,000 (18)
     - 1,000 (18)
     - 1,000 (26)
   * - 6 cells, learn in a free; 8 cells, learn in a free
     - 1,000 (29)
     - 1,000 (18)
     - 1,000 (18)
     - 1,000 (26)

At 250,000 cycles per load, a counter in the probe copy showed that with six cells no read of a
tip was lost, and the enabled groups held six cells in at most 6 cycles. With five cells one
group lost a tip once in load 1 and recovered. Learning in a free made no difference at six cells,
and it would put the decision into the learn path, so it is not in the design.

Cost
----

Synthesis of commit 6544e77 gave 84,685 cells (18,480 registers, 25,858.5 um2) against 77,135
(17,328, 24,821.6) with three cells, and met the clock by 5 ps by its own estimate. The first form
ran its latest path from the level encoder through the fetch request and met it by 3 ps.

Layout
------

``make gds``, ``make reva`` and ``make revb`` of commit 6544e77 in the project's checkout placed
101,504 cells (96,038 in run rel-6) at 61.1% of the frozen core, and the stages met their budgets:
ECO a 217, ECO b 367, ECO c 70 in revision B and 78 in revision A, with setup +20.8 ps and
+28.9 ps and hold +10.1 ps and +11.2 ps after their own routing. ``signoff run --only ir`` on each
revision then gave 2.27% on VDD and 2.24% on VSS, worst at a clock buffer and at link memory 0,
so the rows of ``signoff/pending`` for the drop went. The grid was not changed. Run rel-7
(``runs/rel-7.rst``) rebuilt the same layout from a clean checkout and signed it off.

Test
----

``test=rounds`` (``make rounds``, in CI) gives every group one packet per round, with the order
and a length of 1 to 16 cells drawn anew each round, for 240,000 cycles per input, and judges the
windows after cycle 208,000, where a deficit of 10 cells per 1,000 cycles would have filled the
buffer. On the three-cell chain every input missed every judged window in both revisions, and
input 6 (``LIMIT`` = 1) dropped a packet at cycle 3,242 in revision B. With six cells inputs 1 to
6 pass in both revisions at commit 727a782: ingress 1,000, ports 250, at most 32 cells retained
by a group, no drop. A port that measured 249 was credited with 250 after keeping up within 7
cells, inside the sustained run's 19.

Review
------

A reader with no part in the change found three cases (*Nampa-MRB design review*, C4 to C6).
Case C4 is a rated load with 16 two-port groups, one of them carrying a quarter of the cells,
where the round-robin pick gives the large group a decision only every 9 to 13 cycles. Its
backlog reaches six cells, a tip is lost, and the ingress falls to 705 to 714. A 32-cell chain
fails the same way, so depth does not mend it. Case C5 is the fetch-lane throttle, which stalls
the ingress with many groups and short packets (921 to 934) and costs revision B's ``sustained``
run one cell in one window. Both stay open, with inputs 7 and 8 of ``test=rounds`` failing on
them, and are listed in ``signoff/pending``.

One trial in the review's copy of the bench, not in the tree, picked a marked group with three
or more chain cells ahead of the others and opened a fetch lane to new requests only while it
held three or fewer, so that no lane reaches the throttle's five. It met 1,000 cells in every
judged window of case C4 (seeds 1 and 2, 40,000 cycles) and of case C5 (seed 1, 24,000 cycles),
and in revision A's ``test=rounds`` inputs 1 to 5 and 7 passed. Input 8, C5's load over 240,000
cycles, still filled the buffer, with one group holding 2,019 cells and the ingress at 729, which
was not diagnosed. The pick alone still lost 1 to 2% to the throttle on C4, and the lane limit
alone let C5's decision share fill the buffer within 24,000 cycles. The trial was not run on the
bench lists, synthesized or reviewed.

Not checked
-----------

- The condition under which a tip is lost is argued from the RTL and measured on the loads
  above. No proof bounds a group's backlog under every rated load, and case C4 exceeds it.
- The protocol model checks chains of at most two cells at its size.

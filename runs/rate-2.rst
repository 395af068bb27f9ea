Reclaim at one cell per cycle
=============================

Reclaim of release 1.2 decided one group per cycle and freed at most one cell per decision, and a
decision whose successor fetch had lost its bank to an egress read freed nothing
(``runs/rate-1.rst``). Measured at steady state, the ingress fell to 700 cells per 1,000 cycles
(revision A) and 729 (revision B). Trial D of that record showed that a second successor and a
double free give the margin, but its successors came from fetches put ahead of egress reads,
which the requirements keep for revision B's ECO a.

The fix
-------

Every cell that reclaim frees has been read by each member port, and each of those reads returns
the cell's link entry from its bank. Reclaim now keeps, per group, a chain of up to three cells
after the head and learns the chain's last cell, its tip, from those entries: each bank reports
the index of the cell whose entry an egress read returns, reclaim registers the entries that pass
parity, and a group whose tip is among them appends the next pointer. A fetch of the tip's entry,
behind egress reads and refills as before, extends a chain that holds fewer than two cells, and a
fetch whose tip has moved meanwhile is dropped. Only groups with a valid successor are picked. A
decision frees the head and the successor together when no member port points at either, the
second is known and the two cells lie in banks that can both take a return. The allocator takes
two returns per cycle, and a bank takes a return while its hold has a place left. The arbiter
order is unchanged in both revisions. *Nampa-MRB specification*, section Reclaim, gives the rules.

Forms tried in the simulator
----------------------------

All runs below are revision A's bench lists and ``test=sustained`` in the simulator on copies of
the RTL, with the probe copy of the bench of ``runs/rate-1.rst`` for decision counts. None of the
earlier forms is in the tree.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - Trial D with revision A's order, and a store of the last four egress-read entries in each bank that serves fetches without the link memory
     - loads 2 and 3 and load 1 with 8-cell packets meet their figures; load 1 with packets of 1 to 16 cells takes about 805 to 810 cells per 1,000 cycles: the ports run far ahead of reclaim, 17,216 of 20,501 fetches miss the store and wait for the link memory, 4,059 decisions find no successor
   * - Chain of two cells learned from egress reads, without the store
     - every run of the list passes, but ``sustained`` load 2 fails: the occupancy grows by 586 cells from cycle 8,000. A decision that could not go ahead leaves the ports two cells past the head, and the read of the new head's tip has passed before the cell becomes the tip
   * - Chain of three cells learned from egress reads (the design)
     - every run of both lists and ``sustained`` pass, with and without the store, so the store was taken out
   * - The same with the fetch request registered before its lane
     - ``test=unicast`` and ``test=exhaust`` fail: a group whose ports ran ahead catches up one fetch at a time, and the extra cycle leaves 70 cells held when the test reads ``NON_EMPTY``

The chain was first learned from the engines' pointer moves (cell and next pointer with each
move) instead of from the banks. Both forms pass the bench, and the banks' form needs 9 new wires
per bank (a flag and the index) instead of 22 per engine, so it was kept after the layout runs below.

Layout
------

Synthesis of the new RTL gives 77,135 cells and 24,822 um2, 17,328 of them flops, against 64,870,
23,323 um2 and 16,277 flops for release 1.2. Reclaim alone, synthesized for area at 32 groups,
grows from 1,180 um2 to about 2,320 um2, of which matching the egress-read entries against every
group's tip costs about 500 um2 and the third chain level about 130 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - first RTL of the chain
     - the floorplan script sized the die from the netlist: 176.688 x 265.140 um, not the outline frozen at RTL freeze. Routed clean; ECO b 366 of 400 cells, setup -31.3 ps after routing, from reclaim's new fetch request path
   * - 2
     - outline fixed in the settings (170.64 x 255.96 um), engine form of the chain
     - global routing fails with 17.2% of the die above capacity, 3,865 nets against 3,550 tracks across the west third
   * - 3
     - banks' form of the chain
     - global routing fails with 13.2% above capacity, 1,394 nets against 1,157 tracks across the pocket above link memory 1, which the placer had filled with egress logic
   * - 4
     - soft placement blockages beyond each link memory
     - routed clean (0.8% of the die above capacity at global route); ECO b fails: 460 of 400 cells and -510.2 ps at SS on the ingress match path
   * - 5
     - ingress as in release 1.2, with reclaim's lanes still driving its stall
     - routed clean; every ECO stage within budget and timing (table below)

The ingress of run 4 had lost its input for the lanes' stall. Its netlist then differed from the
one that ECO b's netlist update was tuned on, and the update put 445 cells into the match path.
With the ingress text of release 1.2 the update adds 382. The lanes can still reach five requests,
so the stall stays in the design.

Run 5 is ``make gds``, ``make reva`` and ``make revb`` on the working tree that became commit 9a377fc:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (rel-5)
     - Run 5
   * - Floorplan utilization, frozen outline
     - 55.7%
     - 58.7% before taps
   * - Placement utilization
     - 60.4%
     - 66.2%
   * - Global route
     - 2.3% of the die above capacity, converged
     - 1.4%, converged, setup +16.8 ps, hold +15.0 ps
   * - Revision A, ECO c stage
     - 70 of 400 cells, setup +21.7 ps, hold +12.8 ps
     - 82 of 400, setup +25.4 ps, hold +6.8 ps
   * - Revision B, ECO a, b, c
     - 313, 398, 74
     - 287, 389, 111; setup +17.1, +7.2, +25.5 ps; hold +7.0 to +12.3 ps
   * - Cells besides fillers, revision A
     - 89,531
     - 103,935

The slacks are the layout tool's, after routing and extraction in each stage.

Figures
-------

With the bench of commit 3516d2d (credits returned 1 to 3 cycles after their cells), both
revisions' lists pass, ``test=workload`` prints 1,000 and 250 in both, and ``make sustained``
passes every judged window of loads 1 to 3, and load 4 in revision B without a drop. Revision A's
``sustained`` made 73,865 fetches in 144,201 cycles, of which 50,028 returned stale, and 105,784
freeing decisions, 30,870 of them double. ``workload`` made 4,279 fetches, 3,483 of them stale.

Not checked
-----------

- The stale fetches take link-memory grants, which in revision A come after egress reads and
  refills but ahead of free-list returns, and in revision B can hold off egress reads while a bank
  is low (ECO a). No bench run fails on them, and none measures their cost.
- The chain's cell flops have no reset. A group that was never enabled can learn along another
  group's list, which frees nothing, since the group has no mark; the four-state run
  ``make check-xprop`` passes.
- The protocol models check the pipeline at four cells, where a chain never reaches its third cell.

Sign-off and the static drop
----------------------------

Run rel-6 (``runs/rel-6.rst``) signed off everything but the static drop: VSS reached 2.59%
(18.1 mV) against 2.5%, at the clock leaf buffer ``clkbuf_leaf_40_clk`` (20.47, 187.38 um) in
bank 0's channel beside link memory 0. The channel lies in the M7-free band, where the rails reach
the M7 straps only over M6, and the link memory's own 1.5 mW already gave release 1.2's worst
point there (16.0 mV, 2.29%). Reclaim's larger logic now fills the channels of banks 0 and 1, and
the workload runs at full rate, so a leaf with its flops sits on the memory's rails.

One trial put a soft placement blockage over each bank channel beside its link memory. Run from
``make gds`` to ``make reva`` and ``signoff run --only ir`` on revision A, it gave 2.18% (VDD) and
2.22% (VSS), with setup +10.2 ps after ECO c; but ``make revb`` then missed ECO b's budget (412 of
400 cells, setup -6.0 ps after routing), so the trial is not in the tree. The drop stays open,
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - ECO b
   * - rel-5 (release 1.2's RTL)
     - 2.17%
     - 2.29%
     - 398 of 400
   * - rel-6
     - 2.34%
     - 2.59%
     - 389 of 400
   * - trial: channels blocked beside the link memories
     - 2.18%
     - 2.22%
     - 412 of 400, setup -6.0 ps

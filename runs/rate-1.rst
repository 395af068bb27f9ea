Reclaim rate at steady state
============================

The throughput figures came from one window of 8,000 cycles that opened with the buffer empty, so
a reclaim rate below one cell per cycle stayed hidden until the 2,048 cells were used. The bench
now measures at steady state (``test=workload``) and drives the four rated loads for 40,000 to
56,000 cycles each (``test=sustained``, ``make sustained``). Both fail on the design of release
1.2 in both revisions. The RTL is unchanged since release 1.2, so these figures hold for it.

The runs
--------

Each judged window is 4,000 cycles long and opens once fewer than 64 cells are free or, in
``sustained``, from cycle 8,000. ``workload`` samples the occupancy every 1,000 cycles and opens
its windows once the buffer has filled or the growth is within its bound. Occupancy is the sum of
``RETAINED`` over the loaded groups, and its growth over the judged span may exceed the model's
unsent cells by 12 cells a group (four read ahead of a port, three on their way into the memory,
five for the reclaim lead). Growth beyond that is taken off ``workload``'s ingress figure. A port at
full rate must send 250 cells per 1,000 cycles, any other port must stay within 80 cells of what
it was asked for, and no group may retain more than 92 cells.

Run in the simulator on commit 041a925, with the checks inside the slice (``make bench``,
``make bench-revb``, ``make sustained``).

.. list-table::
   :header-rows: 1

   * - Load (``test=sustained`` unless named)
     - Revision A
     - Revision B
   * - 1: four groups of two ports, packets of 1, 4, 8 and 16 cells in turn
     - ingress 706 to 721 per 1,000 cycles from cycle 8,000, slowest port 175
     - ingress 724 to 745, slowest port 180
   * - 2: four one-port groups on ports 0 to 3, packets of 8 cells
     - ingress 783 to 800, ports 195 to 200
     - ingress 778 to 796, ports 194 to 199
   * - 3: eight one-port groups, 1 to 16 cells to random ports
     - ingress 998 to 1,000 until cycle 48,000, while the occupancy grows by about 37 cells per 1,000 cycles (1,481 cells from cycle 8,000 to 48,000), then 977 and 894; one group retains up to 541 cells
     - the same pattern, about 35 per 1,000 cycles (1,382 cells), then 982 and 903
   * - 4 (revision B): load 3 with ``CONFIG`` = 0x11 (``LIMIT`` = 1)
     - not run
     - ``DROP_COUNT`` reads 2 at cycle 4,862
   * - ``test=workload``: figures for sign-off
     - ingress 700, egress 174
     - ingress 729, egress 181
   * - ``test=workload``: broadcast phase
     - all eight ports at 250, occupancy steady near 670
     - the same

The ports of load 3 send what they are asked for within a few cells, so the growth is of cells
already read. Every other run of both lists passes. The longer ``workload`` takes 3.3 s instead of
2.5 s, and the twelve runs of revision B's list took 32.5 s together, beside revision A's. ``sustained`` takes about
17 s and is not in the sign-off's list, so that the list stays within the sign-off's 40 seconds.

Cause
-----

A copy of the testbench with probes on the decision stage counted each cycle's outcome over
48,000 cycles of each load (``mrb_reclaim``: no decision, successor not valid, hold of the head's
bank not empty, lanes full, first enable, hold, free). The copy is not in the tree.

.. list-table::
   :header-rows: 1

   * - Load, revision A
     - Frees
     - Successor not valid
     - Bank closed to returns
     - No decision
   * - 1
     - 34,466
     - 10,938
     - 2,560
     - 35
   * - 2
     - 38,107
     - 7,005
     - 2,852
     - 35
   * - 3
     - 45,982
     - 115
     - 1,851
     - 49

Reclaim decides one group per cycle and frees at most one cell per decision, so its rate can
only equal the ingress's full rate, and every decision that frees nothing while read cells wait
is lost for good. A group is decided at most once every four cycles, and its next decision finds
the successor valid only if the successor fetch was granted in the cycle after the free. The bank
arbiter grants that fetch only when no egress read and no refill wants the bank. The allocator
opens a bank to frees only while its return hold is empty, so a bank that has just taken a return
is closed for a cycle or more.

Trials of partial fixes
-----------------------

Three changes were tried on copies of revision A's RTL in the simulator, with the probes above.
None is in the tree, and none was laid out.

.. list-table::
   :header-rows: 1

   * - Change
     - Loads 1 and 2
     - Load 3
   * - A: successor fetch ahead of egress reads and refills in every bank arbiter
     - 1,000 and 250 in every window from cycle 4,000, occupancy flat (about 50 and 40 cells)
     - occupancy grows by about 35 per 1,000 cycles, 1,832 decisions meet a closed bank
   * - B: A, and a free into a bank whose hold has a place left and no return on its way
     - 1,000 and 250, occupancy flat at 230 to 250 cells
     - grows by about 4.8 per 1,000 cycles, 258 decisions meet a closed bank and 80 cycles have no decision
   * - C: B, and a free-list push beside a link read of another word
     - the same
     - grows by about 4.9 per 1,000 cycles

With A, loads 1 and 2 lose no decision, so they meet their rates, but only because their traffic
repeats exactly. With B and C, load 3 still loses about one decision in 200 (a bank closed, or
every group that holds read cells already in the pipeline), and nothing wins a lost decision
back. A fix with margin must free more than one cell per cycle when read cells wait.

Trial D
-------

Trial D adds to B a second successor per group, fetched ahead as soon as the successor is valid
and its cell written, and a decision that frees the head and its successor together when no
member port's pointer equals either and the two cells lie in different banks that can take a
return. The second cell goes to the allocator on a second return bus, and the retained length
falls by two. The patch on revision A's RTL is ``runs/rate-1-trial.patch``. It is not in the
build, and it adds about 460 flops, more than an ECO's 400 cells.

.. list-table::
   :header-rows: 1

   * - Run, trial D in the simulator
     - Result
   * - Probe copy, loads 1 and 2 with packets of 8 cells only, 48,000 cycles
     - 1,000 cells in and 250 out per 1,000 cycles in every window from cycle 4,000, 2,500 decisions per 4,000 cycles free 4,000 cells, occupancy flat at about 32 cells, 18,000 cycles without a decision
   * - Probe copy, load 1 with packets of 1, 4, 8 and 16 cells in turn
     - ingress 1,000, but the free count falls from 1,984 at cycle 4,000 to 1,730 at 48,000 (about 6 cells per 1,000 cycles); 1,325 cycles without a decision, 307 decisions without a valid successor, 61 with the bank closed
   * - Probe copy, load 3
     - ingress 1,000, occupancy flat (free count 1,983 at cycle 4,000, 1,980 at 48,000), 2,115 cycles without a decision
   * - Revision A's twelve listed runs, without the checks inside the slice
     - all pass; ``workload`` prints 1,000 and 249
   * - ``test=sustained``
     - ingress 999 to 1,000 in every judged window of loads 1 to 3; load 3's occupancy grows by at most 20 cells from cycle 8,000 and no group retains more than 37 cells; fails on load 1, where ports read 249 in some windows and the occupancy grows by 95 to 173 cells from cycle 8,000 against 82 to 116 allowed (about 5 cells per 1,000 cycles), with up to 149 cells in one group

On revision B's RTL, with the arbiter hunk joined by hand to ECO a's hold-off, revision B's
twelve listed runs pass, ``workload`` prints 1,000 and 249, and ``test=sustained`` meets the
ingress in every judged window of loads 1 to 4. Load 4 drops no packet at ``LIMIT`` = 1, and no
group retains more than 39 cells. Load 1 fails as in revision A, cycle for cycle.

The bound checks of ``tb/mrb_bounds.sv`` fail on trial D, as they must, because their arbiter
order is revision A's: trial D grants the successor fetch ahead of egress reads. The runs above
were made without them, and the protocol models do not cover trial D.

The ports of load 1 and of ``workload``'s first phase are asked for exactly 250 cells per 1,000
cycles, so a port that sends every cell it gets still sends 999 in some windows of 4,000 cycles,
and the judgement, rounded down per window, read 249. That would have failed any design that
meets the rates. The bench now credits such a port with 250 in a window that measures 249 when,
over the judged span, it was asked for its full rate less 39 cells (two 16-cell packets and seven
cells on their way) and lags its cells by 19 at most (a share that leads a quarter by up to 12
cells, and seven on their way). The design's figures do not change (700 and 174, 729 and 181,
and the same ``sustained`` misses). Trial D then prints 1,000 and 250 in both revisions, and its
``sustained`` run fails only on load 1's occupancy (five windows). With port 0's credits held
156 cycles in every 4,000, trial D's ``workload`` prints 247, and with the lag limit set to 3
cells it prints 249, so both conditions are seen to reject. A port that loses up to about 19
cells over the 8,000 judged cycles while every window measures 249 (a true rate down to about
247.6) is still credited.

Review of trial D
-----------------

A reader with no part in trial D reviewed it against the requirements, the specification and the
interface, and ran 21 runs on it with watches of its own on rule 1, the cell accounting, the
holds and the lanes. No cell was lost or returned twice, every fetch at either level read a
written entry, and the lanes peaked at seven. It found five faults:

.. list-table::
   :header-rows: 1

   * - Id
     - Case
     - Severity
     - Fix
   * - D1
     - A second-level fetch that fails parity parks the group while its head, read by every member, is still held, so ``RETAINED`` reads one more than it may (``test=parity`` with the bad entry one cell after the head).
     - serious
     - Mark the second level bad without parking, and let the next free fetch the entry at the first level and park as revision A does.
   * - D2
     - A double free that pushes a new fetch in the cycle in which the second-level fetch returns clears the fetch-pending flag at once, so the group is not picked until the new fetch returns.
     - minor
     - Set the flag after the response's clear.
   * - D3
     - The fetch request gates the egress grant, the cross-die path that failed timing in ``runs/revb-2.rst`` and made ECO a hold egress reads off from a flop.
     - blocks layout
     - Hold egress reads off from a flop loaded a cycle ahead.
   * - D4
     - Revision A must keep egress reads ahead of reclaim reads, since the requirements hold that order change for revision B (ECO a). With revision A's order, trial D misses loads 1 and 2 again (occupancy grown by 668 and 422 cells by window 3, against 91 and 72 allowed). ``eco/eco_a.patch`` no longer applies to the arbiter.
     - blocks the fix in revision A
     - Feed reclaim without outranking egress reads.
   * - D5
     - A double free keeps the mark even where every member stands at the new head, and the specification's rules 5 and 6, section Return stall and the interface's section Groups describe one free per decision.
     - minor
     - Compare the pointers with the second successor for the mark, and restate the rules.

Next form
---------

Trial D shows that a second successor and a double free give most of the margin, though load 1, with its packets of 1 to 16 cells, still leaks about 5 cells per 1,000 cycles, and D4 rules out its
way of fetching in revision A. Every cell that reclaim frees has been read by each member port,
and each of those reads brings the cell's link entry back to its engine, so the next form should
take the successor and the second successor from those reads and fetch only where it missed
them, behind the egress reads. It changes the reclaim state, the allocator's returns and the
specification's rules, so it takes a new run of the flow, new ECO stages for revision B and a
review of its own.

Not checked
-----------

- The MAC model returns each credit one cycle after its cell. Loads with credits returned two or
  three cycles later were not run.
- The 12-cell allowance for growth is derived, not measured on a design that meets the rates,
  since none exists yet. The 80-cell port tolerance of loads 3 and 4 is statistical, and a
  correct design may fail it in a few percent of seeds of load 4.
- ``sustained`` sees a growth of about 1.5 cells per 1,000 cycles (four groups) or 3 (eight
  groups); ``workload``, with 8,000 judged cycles, about 6.
- The ``RETAINED`` reads lie 100 to 300 cycles apart, so each sample's free count is an estimate.

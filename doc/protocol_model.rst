Nampa-MRB protocol models
=========================

The main job of the slice is the ownership of its buffer cells: a cell is taken from a bank's free list, written with its pre-allocated successor, read by every member port of its group, freed by reclaim and returned to its bank. Two Murphi models check that protocol, and they are run by the model checker Rumur. The message model (protocol/messages.m) lets every response wait for any number of steps and treats a message that its receiver does not expect as an error. The pipeline model (protocol/pipeline.m) runs the ingress, egress and reclaim pipelines cycle by cycle with every table of *Nampa-MRB specification* (sections Ingress, Allocator and free lists, Banks and arbiter, Egress engines and Reclaim) and only the stalls and bypasses that it states. The reference design resolves its write and delete collisions with a state machine over their interleavings ("Ultra-Low-Latency Data Link Layer TX Buffer Architecture for Wireless Communications", section IV, Memory Controller). Here the interleavings are enumerated by the checker instead.

Running the models
------------------

You run both models, and every variant of the design before one of its fixes, with::

    make model

The target lives in protocol/model.mk, and ``make -f protocol/model.mk model`` runs it from the top of the checkout on its own. It is not part of CI. For each model it writes the model with its variant line set, generates the checker's C code with ``rumur``, compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it. Everything is built in build/protocol/, and each run leaves its log there (``pipeline.log``, ``messages.log``, and ``MODEL_VARIANT.log`` with the counterexample trace of a variant). The design as specified runs with four threads (``MODEL_THREADS``), and each variant with one thread, so that its trace is a shortest one.

The target fails when a model of the design as specified finds an error or gives no result, when a variant passes, and when a variant fails for a reason other than its own. It prints one line per run, with the state count and time of each passing run and the failure of each variant.

Size
----

Both models have the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - cells
     - 4: banks 0 and 1 of two cells each (C0, C1 in bank 0, C2, C3 in bank 1)
     - the same; the two link entries of a bank share one link word
   * - ports
     - 2 (P0, P1)
     - 2 (P0, P1)
   * - groups
     - G0 on P0 and P1, always enabled; G1 on P1 or on P0, enabled, disabled and moved between the ports by register writes
     - G0 on P0 and P1, G1 on P1
   * - packets
     - one or two cells
     - one or two cells
   * - ready queue
     - one cell per bank
     - one cell per bank
   * - next cells at the start
     - C0 for G0, C2 for G1, each from its bank's never-used counter
     - the same

With two groups holding their next cells, two cells are left for packets. That is enough for two one-cell packets or one two-cell packet in flight, for a backlog of two cells on one group, and for a free list of one cell behind a full ready queue.

Message model
-------------

The model is a set of rules, each one step of one unit, which the checker fires in every order:

- the ingress matches a first cell to the lowest enabled group with its bitmap, and later writes each cell of the packet with a successor taken from a ready queue (count and write in one step)
- the allocator fills an empty ready queue from the never-used counter or from the free list
- a register write disables or enables G1, or moves it to the other port while it is disabled and empty
- an engine reads the cell at its pointer when its group is eligible
- reclaim gathers a marked group's entry (head, successor, valid bit) and its member ports' pointers, and in a later step decides on them
- a read response reaches its engine, which moves its pointer and marks the group
- a fetch response reaches reclaim, which makes the successor valid and marks the group

A bank performs a request in the step that sends it, because nothing can change the cell in between (the reader's pointer holds it). Responses then wait in one slot per engine and per group for any number of steps, so they are not ordered. A freed cell goes straight into its bank's ready queue, or onto its free list when the queue is full.

Every receiver checks its own state before it acts, and any message that it does not expect stops the check: a read of a cell that its group does not hold, of an incomplete packet or out of order, a read response that the engine is not waiting for, a fetch of a link entry that has not been written, a successor for a group that is not fetching or whose head has moved, a second fetch for one group, and a write to a cell that is not the group's next cell.

Pipeline model
--------------

One rule is one clock cycle, and every register takes its next value at the end of it. The choices of a cycle are the ingress offer (no cell, a first cell of G0 or G1 for a one-cell or two-cell packet, or the packet's next cell), the group that each idle engine reads, if any, the arbitration order, and the marked group that reclaim picks. The stages are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - I2
     - reads the tail of its group, takes a ready cell (banks in rotation, passing over a bank with none) and writes the new tail at the end of the cycle; stalls, with the source, while no bank has a ready cell
   * - I3
     - writes the cell and its link entry at the old tail, adds one to the retained length, moves the committed tail on a last cell, and issues the fetch of the written cell when the group's fetch-pending flag is set or when the decision of the same cycle moves the head onto it
   * - E0
     - an idle engine picks an eligible group (pointer not at the committed tail, a packet finished before another starts) and registers its request
   * - E1
     - the request waits at its bank until granted; the bank reads the cell and its link entry at the end of the granted cycle
   * - E2
     - the link entry returns, and the pointer moves and marks the group at the end of the cycle; the engine is idle in the next cycle
   * - pick
     - chooses a group that is marked, whose successor is valid or whose fetch is in flight, and that is in none of the three stages below; when several qualify, any of them, and when one qualifies, always one
   * - read
     - reads the group's head from the heads memory and the member ports' pointers, and the successor and its valid bit, taking a fetch that returns in this cycle instead
   * - gather
     - registers the head and pointers, takes a fetch that returns in this cycle, and notes a pointer move of the group that reaches reclaim in this cycle (the move of a pointer written after the read)
   * - decide
     - goes ahead when the successor is valid and the freed cell can leave the return register; frees the head if no member pointer equals it and otherwise holds; a free writes the successor as the new head, clears the valid bit, registers the freed cell for return, lowers the length one cycle later, and requests the fetch of the new head (length of two or more in this cycle), or sets the fetch-pending flag, or leaves the fetch to the ingress write of this cycle
   * - mark
     - set by a pointer move one cycle after the pointer is written (the engine registers the move), and a set wins over a clear; cleared by a decision that holds, or that frees while a member pointer equals the new head, unless its gather stage saw a move of the group; kept by a decision that cannot go ahead
   * - fetch
     - one request per group, in a first-in first-out queue per bank (a decision queues ahead of an ingress write of the same cycle); the link entry is read at the end of the grant cycle and the successor is valid, without marking the group, at the end of the second cycle after the grant
   * - return
     - the freed cell enters its bank's ready queue in the next cycle if the queue is empty and no refill is in flight, is pushed on the free list by a granted link write when the queue is full and no refill is in flight, and otherwise waits
   * - refill
     - an empty queue takes a never-used cell at once, or requests a link read of the free list's head, which returns the cell and the new head one cycle after its grant

Each bank grants one request besides the ingress write per cycle. It grants no egress read in a cycle in which the ingress writes it, no push either (one write port), and holds back a fetch or a refill read of the word that the ingress writes in that cycle. The order between requesters may be the revision A order or the revision B order in every cycle, in either direction among engines, so the model covers both revisions and every round-robin state. Fetches leave each bank's queue in order. In the revision A order, the read of an engine outside the model may also take a bank from a fetch in the first cycle that the fetch requests it. This stands for the other six ports, which in the full slice can hold a fetch back for several cycles, and it is the delay that exposes case S1.

The heads memory gives no defined data for a read of the entry that is written in the same cycle, like the link memory, so the model reads it as undefined then. The exclusion at the pick keeps that from happening, and variant NO_EXCLUSION shows what it prevents.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - every cell is owned by exactly one of: the never-used counter, a free list, a ready queue, a group as its next cell, a group as a written cell, or the return path; every head and member pointer lies in its own group's list; a valid successor equals the head's link entry; the retained length equals the written cells (plus the one in I3); a cell is written only as its group's next cell and freed only while its group holds it
   * - data
     - each written cell carries its group's sequence tag, and a read checks the tag and that the packet is complete; in the message model it also checks that the packet's bitmap, as matched, has the reading port
   * - order
     - each port reads its group's cells in write order, never interleaves two packets, and starts a packet only at its first cell; when a group holds nothing, every member port has read every cell
   * - fetches
     - a link entry is fetched only after it was written, a fetch is for the current head, and a group has at most one fetch in flight; a write on a group that retained nothing always issues one
   * - deadlock
     - at any point traffic may stop (a packet in progress completes). In the pipeline model every choice is then fixed: the source finishes its packet, each idle engine reads the lowest eligible group, the arbiters use the revision A order without outside reads, and reclaim picks the lowest group that qualifies. A state that then repeats itself without every cell back in the allocator is a deadlock (Rumur's stuttering check). In the message model a state with no rule to fire that is not drained is a deadlock (Rumur's stuck check).

Covers make sure that the races are reached: a cell freed, a decision that keeps a mark moved after its read, a decision that keeps the mark while the successor is fetched (case S1), a free that keeps the mark because every member is past the new head, a fetch that returns while its group is in the pipeline, the head moving onto the cell that I3 writes in the same cycle, a fetch held back by an ingress write to its word, a push on and a refill from a free list, and in the message model a group moved to the other port. A cover that is never hit fails the run.

Results
-------

The pipeline figures come from the runs of the model described here, on the project's machine (15 cores), with four checker threads for the design and one for each variant. The message model was not run again with this model, and its figures are from the last whole ``make model`` run.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - pipeline model, design as built
     - 3,787,538
     - 10,362,632
     - 277 s
     - no error, every cover hit
   * - pipeline model, variant LOST_MARK (mark rule before case S1)
     - 101,643
     - 243,613
     - 30 s
     - deadlock, as required
   * - message model, design as specified
     - 18,296,232
     - 83,290,430
     - 223 s
     - no error, every cover hit
   * - other pipeline variants, one thread each
     - from 2 to 250,314 each
     -
     - from 0 to 56 s each
     - each fails with its own counterexample

The pipeline model of the design takes 277 s of the five minutes that a model may take. It got there by limiting the outside reads to the first cycle of a fetch, described under what the models leave out. Without that limit the run had explored 6.5 million states after 15 minutes and was stopped. Generating and compiling each checker takes about 25 s.

Decisions
---------

The specification leaves some details open, and the models had to fix them. The specification must state each of them, or the RTL must be shown to match a model that takes another choice.

- The pipeline model follows ``mrb_reclaim`` stage by stage: pick, read, gather and decide, a group in none of the stages when it is picked, and no forward from one decision to the next. The retained length is counted at I3 and lowered one cycle after a free, and the decision reads it in its own cycle, so a cell that I3 writes in the decision's cycle is missing from it. That is why the ingress write of the same cycle issues the fetch of a new head that the decision counted as unwritten.
- The mark is set by a pointer move, which reaches reclaim one cycle after the pointer is written, and a set wins over a clear. A decision clears it when it holds, or when it frees while a member pointer equals the new head, unless its gather stage saw a move of the group. A free that leaves every member past the new head keeps the mark, so the group is decided again. A decision that cannot go ahead keeps the mark, and a group qualifies for the pick while its fetch is in flight, so the decision is repeated until the successor is valid (rule 2). A returning fetch does not mark the group.
- Each group has one fetch in flight at most, in a queue per bank. The request goes to the bank in the cycle after the decision or the I3 write, and the successor is valid at the end of the second cycle after the grant.
- A freed cell is held in a return register for at least one cycle. It enters its bank's ready queue when the queue is empty and no refill is in flight, and is pushed on the free list when the queue is full, no refill is in flight and the arbiter grants the write. Otherwise it waits. Reclaim frees nothing while the register holds a cell that cannot leave in that cycle.
- A bank's allocator does one link memory operation at a time. A refill starts only when the ready queue is empty and no return enters it, and the queue's slot stays reserved until the refill returns. An earlier form of the model pushed a return while a refill was in flight, which the allocator never does, and once fetches could be held back the two link operations met and lost a cell.
- An engine has one read in flight, and registers its next request in the cycle after its pointer moves.
- The arbiters may use either revision's order in every cycle, and any order among engines. Fetches leave a bank in the order that they were queued.
- A register write of a group's bitmap is accepted only while the group is disabled and not non-empty, where non-empty includes a first cell that has matched the group and is not yet counted. The write sets the pointer of every port that joins the group to the group's tail.
- In the message model a bank performs a request as it is sent, the ingress counts and writes a cell in one step, and reclaim makes one decision at a time, taking the retained length when it decides.

What the models leave out
-------------------------

- Parity errors and their parking, core and management resets, dropped packets, the retention limit of revision B, credit counts, output queues, the crossbar and the register port's clock crossing. Credits and pacing are modelled only as idle cycles of an engine.
- Sizes beyond two of each: more groups, ports and banks, packets longer than two cells, and free lists longer than one cell (with two cells per bank a list holds one cell behind a full ready queue).
- In the message model, the cycle between the ingress count (I2) and write (I3), which the pipeline model covers; the fetch-pending flag therefore never acts there without an empty group.
- In the pipeline model, register writes: the bitmaps are fixed. The registered copy of the committed tails that the engines compare is left out, because it only delays reads.
- A group's first enable and the writes that are refused for it (an equal bitmap, no ready cell). Both groups start enabled with their next cells, and G0 is never rewritten. The order between packets of different groups at one port is free in the models, so round-robin fairness between groups is not checked.
- In the pipeline model, contention from outside the model lasts one cycle and only holds back a fetch in the first cycle that it requests its bank. Longer waits, and outside reads that hold back the model's own engines, refills or pushes, are not checked. The fetch queues hold at most two requests, so the stall of a decision on a queue of more than four requests and the ingress throttle at five are never reached, and no group is first enabled, so a first enable never stalls a decision.
- The model's engine moves its pointer at the end of the cycle after its grant, one cycle sooner than ``mrb_egress``, which registers the link entry once more. The move then reaches reclaim one cycle later, as in the RTL.
- A decision held back by the return register is never reached at this size. With four cells, whenever a decision can free, the freed cell finds its bank's queue empty. The rule that such a decision keeps its mark is in the model but is not exercised.
- Fairness. Deadlock is checked as above, with one fixed fair choice after traffic stops in the pipeline model. A starved engine or group under endless traffic, and a loop of more than one state without progress after traffic stops, are not checked.

Counterexamples
---------------

Each variant below is the design before one of its fixes, or without one of its stated stalls or bypasses. ``make model`` runs every one of them and requires its own failure. Rule numbers refer to *Nampa-MRB specification*, section Reclaim. The failure ids are those of *Nampa-MRB design review*, which also names the bench test of each case.

The pipeline traces of R1, R4, R5, S2 and S5 below come from the earlier form of the pipeline model, with a two-stage decision. Each of these variants fails with the same failure in the model described here, at other cycles, and its current trace is in its log. The traces of S1 and of the exclusion are from the current model.

In the traces, cycle or step N gives what happens in it. C0 and C1 share one link word in bank 0, C2 and C3 in bank 1. G0 starts with C0 as its next cell and G1 with C2.

Successor fetched before the head is written (R1)
    Pipeline model, variant EARLY_FETCH: the design before its fix fetches a head's successor as soon as the head is set. Message model: the same variant fails at the first enable.

    ::

        start  G0 head = tail = C0 (never written), G1 head = tail = C2; fetches of C0 and C2 requested
        1      fetch of C0 granted in bank 0: C0's link entry has not been written
               -> successor fetched before the head cell was written

    Fix: a successor is valid only from a fetch issued after the head's entry is written (rule 1). Bench: ``test=drain``.

Second decision frees with an unknown successor (R2)
    Pipeline model, variant VALID_KEPT: a free leaves the successor's valid bit set. The next decision on the group takes the old successor, which is now the head itself, as valid, and the check that a valid successor is the head's link fails at the end of the free (20,905 states).

    Message model, variant VALID_KEPT (a free leaves the valid bit set): one one-cell packet to G1 in C2, read by P1, successor C1 fetched, C2 freed. The head is now C1 with a valid successor C1, its own unwritten self, and the next decision would free G1's next cell.

    Fix: a free clears the valid bit, and a group is not picked while it is in the pipeline. Bench: ``test=unicast,seed=1`` (backlog on one port, released).

Back-to-back cells overwrite the tail (R4)
    Pipeline model, variant LATE_TAIL: tail and length written at the end of I3.

    ::

        1      one-cell packet A for G0 offered
        2      A in I2: tail C0, takes C1; one-cell packet B for G0 offered
        3      A in I3 writes C0 -> C1, tail := C1 only now; B in I2 reads the old tail C0, takes C3
        4      B in I3 writes C0 again -> ingress wrote a cell that is not its group's next cell
               (packet A is lost and C1 leaks)

    Fix: I2 writes the tail and the length. Bench: ``test=backtoback``.

Mark cleared after a late pointer move (R5)
    Pipeline model, variant MARK_CLEARED: a decision that frees nothing clears the mark whatever moved, and the clear wins over a set in the same cycle. Traffic stops after cycle 1.

    ::

        1-3    one-cell packet for G0 written into C0 (successor C1); fetch of C0 requested
        4      P0 and P1 request C0; fetch granted
        5      P0's read granted (one grant per bank), P1 waits; successor C1 valid, G0 marked
        6      P0 pointer -> C1; P1's read granted; R0 reads P0 = C0, P1 = C0
        7      P1 pointer -> C1; R1 sees P0 = P1 = C0 = head, frees nothing and clears the mark,
               losing both moves; R0 picks G0 again and reads P0 = C1, P1 = C0
        8      R1 frees nothing again (P1 = C0 as read); no group is marked, C0 stays held -> deadlock

    Message model, same variant: a one-cell packet of G1 in C2, its successor valid, reclaim gathers P1 = C2, P1's read response moves the pointer, the decision clears the mark, deadlock.

    Fix: rule 5. Bench: ``test=drain``, a two-member group drained with ``RETAINED`` read back at zero.

Mark lost while the successor is fetched (S1)
    Pipeline model, variant LOST_MARK: the mark rule before the fix, in which a decision that finds the successor not valid frees nothing and clears the mark unless a pointer moved after its read. Everything else is the design as built.

    ::

        1-6    one-cell packets A and B for G0 written into C0 and C1; fetch of C0 returns,
               successor C1 valid
        4-10   P0 and P1 read C0, then C1; both pointers end at C3 (G0's next cell)
        10     decide frees C0 (pointers C1 as read in cycle 8): head := C1, fetch of C1 queued;
               the moves of cycle 10 keep G0 marked
        12     first request of the fetch; an engine of another port takes bank 0;
               pick chooses G0 (marked, fetch in flight)
        13     traffic stops
        14     fetch of C1 granted; gather reads P0 = P1 = C3
        15     fetch returns, too late for the decide stage, which finds the successor not
               valid and, with no move after its read, clears the mark
        16     C1's successor is valid, G0 is not marked and both ports are past C1;
               nothing marks G0 again, C1 is held -> deadlock

    The design as built keeps the mark in cycle 15, picks G0 again and frees C1 four cycles later. A returning fetch does not mark the group in either form. The fix as first written, in which it does, is not in the pipeline model. The message model still checks that form (variants LOST_MARK and NO_OVERRIDE of the message model).

    Fix: rule 2. Bench: ``test=drain``.

Mark cleared by a free while every member is past the new head
    Pipeline model, variant FREE_CLEARS: a free clears the mark even when no member pointer equals the new head. After a group's last two cells have been read by every member, the free of the first leaves no move to come, the second stays held and the buffer deadlocks. The variant shows that the comparison with the new head in rule 5 is needed.

No fetch when the last cell is freed as the next arrives (S2)
    Pipeline model, variant NO_PENDING: the earlier rule, in which only a write on a group that retained nothing issues the fetch.

    ::

        1-5    one-cell packet A for G1 in C2 (successor C1); fetch of C2; P1 reads C2
        6      P1 pointer -> C1; R0 picks G1; one-cell packet B for G1 offered
        7      B in I2: tail C1, takes C3, reads length 1 (not empty, so no fetch later);
               R0 picks G1 again and reads length 1 (B not yet counted)
        8      B in I3 writes C1; R1 frees C2 with length 1, so the new head C1 counts as unwritten
        9      nothing ever fetches C1's successor; P1 reads C1, and C1 is held -> deadlock

    Variant NO_SAME_CYCLE (the flag is kept, but I3 looks only at the flag's old value) fails in the same cycles: in cycle 8 the flag is set while I3 writes C1, no fetch is issued, and the flag stays set. Cycles 9 to 11 send packet C to G1, whose write of C3 finds the flag and fetches C3, which is not the head -> ingress fetch for a cell that is not the head.

    Fix: rule 3 with its same-cycle case. Bench: ``test=drain`` and ``test=random,seed=3``, with a one-cell packet sent to a group while reclaim frees its last cell.

Link read of the word being written (S5)
    Pipeline model, variant NO_HOLD_BACK: a fetch or refill read of the word that the ingress writes is granted.

    ::

        1-3    one-cell packets A and B for G0 back to back; A written into C0 in cycle 3, fetch of C0 requested
        4      B in I3 writes C1, the other half of C0's word; the fetch of C0 is granted in bank 0
        5      the fetch returns an undefined word -> successor read from a word written in the same cycle

    Fix: the arbiter holds the read back for one cycle. Bench: the link memory model's error on a read of a word written in the same cycle, in every run, and ``test=backtoback``.

Decision on a group already in the pipeline
    Pipeline model, variant NO_EXCLUSION: the pick takes a group that is in the read, gather or decide stage. A second decision then reads the head and the valid bit before the first decision has written them, and frees the old head a second time -> decision on a stale head (26,362 states). Where the read falls in the cycle of the write, the heads memory gives no defined data.

    Fix: a group is not picked while it is in the pipeline. Bench: ``test=unicast,seed=1``.

Group rewritten while a first cell is matched (S4)
    Message model, variant LATE_NON_EMPTY: a group counts as non-empty only while it retains cells.

    ::

        1      a first cell with bitmap {P1} matches G1
        2      bank 0 refills its ready queue
        3      G1 disabled (accepted)
        4      G1's bitmap changed to {P0} (accepted, because G1 retains nothing); P0's pointer := C2
        5      the cell is written into C2
        6      P0 reads C2 -> read from a port outside the packet's bitmap

    In the slice a matched first cell waits in I1 and I2 while the allocator has no ready cell, so the two register writes can fall in that time. Fix: a group is non-empty from the match of a first cell (rule 6). Bench: ``test=exhaust``, group writes refused while a matched first cell waits for a free cell.

Port joins a group without a pointer (R8)
    Message model, variant NO_POINTER_SET: a bitmap write leaves the pointers alone.

    ::

        1      G1 disabled
        2      G1 moved from P1 to P0 (accepted, G1 empty)
        3      P0 reads G1 through a pointer that it never had -> port joined a group without a pointer

    Fix: the write sets the pointer of every joining port to the group's tail. Bench: ``test=registers``, with an empty group moved to another port and then sent packets.

Nampa-MRB protocol models
=========================

The main job of the slice is the ownership of its buffer cells: a cell is taken from a bank's free list, written with its pre-allocated successor, read by every member port of its group, freed by reclaim and returned to its bank. Two Murphi models check that protocol, and they are run by the model checker Rumur. The message model (protocol/messages.m) lets every response wait for any number of steps and treats a message that its receiver does not expect as an error. The pipeline model (protocol/pipeline.m) runs the ingress, egress and reclaim pipelines cycle by cycle with the tables of *Nampa-MRB specification* (sections Ingress, Allocator and free lists, Banks and arbiter, Egress engines, Reclaim, and Return stall and allocator serialization) and only the stalls and bypasses that it states. The reference design resolves its write and delete collisions with a state machine over their interleavings ("Ultra-Low-Latency Data Link Layer TX Buffer Architecture for Wireless Communications", section IV, Memory Controller). Here the interleavings are enumerated by the checker instead.

The pipeline model follows reclaim as the specification gives it: a chain of up to eight cells after each group's head, learned at its tip from the egress reads and from fetches, stale fetches dropped, and a double free of the head and its successor. It leaves out the free of the successor alone past a closed head bank, which needs a group of three cells beside a closed bank, five cells in all, where the model has four. The message model still has the earlier reclaim, with one successor per group, fetched at a free or at the ingress write that fills a new head, and it no longer covers reclaim as built. What it still covers is listed under Message model.

Running the models
------------------

You run both models, and every variant of the design, with::

    make model

The target lives in protocol/model.mk, and ``make -f protocol/model.mk model`` runs it from the top of the checkout on its own. It is not part of CI. For each run it writes the model with its variant and revision lines set, generates the checker's C code with ``rumur``, compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it. Everything is built in ``MODEL_DIR`` (build/protocol/ unless you set it), and each run leaves its log there (``pipeline_reva.log``, ``pipeline_revb.log``, ``messages.log``, and ``MODEL_VARIANT.log`` with the counterexample trace of a variant). The pipeline model runs once with the revision A arbiter order and once with the revision B order. The design as specified runs with ``MODEL_THREADS`` checker threads (4 by default), and each variant with one thread in the revision A order, so that its trace is a shortest one.

The target fails when a model of the design as specified finds an error, leaves a cover unhit or gives no result, when a variant passes, and when a variant fails for a reason other than its own. It prints one line per run, with the state count and time of each passing run and the failure of each variant.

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
   * - allocator
     - one ready cell per bank; a freed cell goes to it or onto the free list
     - one ready cell per bank, a two-place hold per bank, two return registers
   * - next cells at the start
     - C0 for G0, C2 for G1, each from its bank's never-used counter
     - the same

With two groups holding their next cells, two cells are left for packets. That is enough for two one-cell packets or one two-cell packet in flight, for a backlog of two cells on one group, for a double free of two cells in different banks, and for a free list of one cell behind a full ready queue. A chain then holds at most two cells (the successor, and the group's next cell as the second).

Message model
-------------

The message model checks the ingress, the allocator, the register writes that enable, disable and move a group, and the egress reads, with every response delayed for any number of steps. Its reclaim is the earlier one: a group keeps one successor with a valid bit, fetched by the free that moves the head onto a written cell or by the ingress write that fills the new head (the fetch-pending flag), and a returning fetch marks the group. It has no chain, learns nothing from the egress reads, has no stale fetch, frees one cell per decision and has no return registers or hold. Its results on reclaim therefore say nothing about the design as built. Its checks of the ingress, the register writes and the egress reads do not depend on that form and still hold.

A form of the model with the chain, learning from reads and fetches, stale drop and double free was written, but it explored more than 29 million states in five minutes, with one-cell packets and without a disable of a group that retains cells, and did not finish. It is not in the checkout.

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

One rule is one clock cycle, and every register takes its next value at the end of it. The choices of a cycle are the ingress offer (no cell, a first cell of G0 or G1 for a one-cell or two-cell packet, or the packet's next cell), the group that each idle engine reads, if any, the order among engines at a bank, the marked group that reclaim picks, the group whose fetch is requested, and whether the link entries of the cycle's granted reads fail parity on their way to reclaim. The stages are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - I2
     - reads the tail of its group, takes a ready cell (banks in rotation, passing over a bank with none) and writes the new tail at the end of the cycle; stalls, with the source, while no bank has a ready cell
   * - I3
     - writes the cell and its link entry at the old tail, adds one to the retained length and moves the committed tail on a last cell
   * - E0
     - an idle engine picks an eligible group (pointer not at the committed tail, a packet finished before another starts) and registers its request
   * - E1
     - the request waits at its bank until granted; the bank reads the cell and its link entry at the end of the granted cycle
   * - E2
     - the link entry returns, the pointer moves and, if the entry passed parity and the read cell is a group's tip, the group appends the entry's next pointer, all at the end of the cycle; the move marks the group one cycle later
   * - fetch
     - one group per cycle whose chain holds fewer than two cells, whose tip is written (retained length of the next cycle above the tip's level) and which has no fetch on its way; any such group may be chosen, and one always is; the request joins its bank's queue at the end of the cycle, the link entry is read at the end of the grant cycle and is appended at the end of the second cycle after the grant, or dropped when the tip moved after the request (also in the cycle of the request)
   * - pick
     - chooses a group that is marked, has a valid successor and is in none of the three stages below; when several qualify, any of them, and when one qualifies, always one
   * - read
     - reads the group's head from the heads memory and the member ports' pointers
   * - gather
     - registers the head and pointers with the successor and the second from the chain, and notes a pointer move of the group that reaches reclaim in this cycle (the move of a pointer written after the read)
   * - decide
     - goes ahead when the head's bank can take a returned cell; holds if a member pointer equals the head; otherwise frees the head and the successor when the second is valid, no member pointer equals the successor and the successor's bank differs and can take a cell, else the head alone; a free writes the new head, puts the freed cells in the return registers, takes them off the chain and lowers the length one cycle later
   * - mark
     - set by a pointer move one cycle after the pointer is written, and a set wins over a clear; cleared by a decision that holds, or that frees while a member pointer equals the new head, unless its gather stage saw a move of the group; kept by a decision that cannot go ahead
   * - return
     - a returned cell joins its bank's hold at the end of the cycle after the decision; the front of the hold enters the ready queue when the queue is empty and no refill is in flight, is pushed on the free list by a granted link write when the queue is full and no refill is in flight, and otherwise waits
   * - refill
     - an empty queue with an empty hold takes a never-used cell at once, or requests a link read of the free list's head, which returns the cell and the new head one cycle after its grant

Each bank grants one request besides the ingress write per cycle. It grants no egress read in a cycle in which the ingress writes it, no push either (one write port), and holds back a fetch or a refill read of the word that the ingress writes in that cycle. The arbiters use the revision A order in one run and the revision B order in the other. In both, the order among engines and among fetches may go either way in every cycle, which covers every round-robin state. Fetches leave each bank's queue in order.

The heads memory gives no defined data for a read of the entry that is written in the same cycle, like the link memory, so the model reads it as undefined then. The exclusion at the pick keeps that from happening, and variant NO_EXCLUSION shows what it prevents.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - every cell is owned by exactly one of: the never-used counter, a free list, a ready queue, a group as its next cell, a group as a written cell, or the return path (a return register or a hold); every head and member pointer lies in its own group's list; the retained length equals the written cells (plus the cells freed in the previous cycle); a cell is written only as its group's next cell, and freed only while its group holds it and no member port's pointer or read in flight is on it; no two cells go to one bank in one cycle and no hold overflows
   * - data
     - in the pipeline model every chain cell is the link of the cell before it (the head for the successor); an entry is taken from a read only if it passed parity, and from a fetch only if the tip has not moved; a fetch reads only a written tip, and no link read is granted on a word that is written in the same cycle; each written cell carries its group's sequence tag, and a read checks the tag and that the packet is complete; in the message model a read also checks that the packet's bitmap, as matched, has the reading port, and a port that joins a group has a pointer
   * - order
     - each port reads its group's cells in write order, never interleaves two packets, and starts a packet only at its first cell; when a group holds nothing, every member port has read every cell
   * - tip
     - in the pipeline model a free leaves the tip where it was; a group has at most one fetch on its way
   * - deadlock
     - at any point traffic may stop (a packet in progress completes). In the pipeline model every choice is then fixed: the source finishes its packet, each idle engine reads the lowest eligible group, the arbiters keep one order, reclaim picks and fetches for the lowest group that qualifies, and every entry passes parity. A state that then repeats itself without every cell back in the allocator is a deadlock (Rumur's stuttering check). In the message model a state with no rule to fire that is not drained is a deadlock (Rumur's stuck check).

Covers make sure that the races are reached. In the pipeline model they are: a cell freed, a double free, a chain of two cells, a chain cell learned from an egress read and from a fetch, an entry that failed parity and was not learned, a stale fetch dropped, a free while the group's fetch is on its way, a fetch requested in the cycle of its group's free, a decision that keeps a mark moved after its read, a free that keeps the mark because every member is past the new head, a fetch held back by an ingress write to its word, and a push on and a refill from a free list. In the message model they are: a cell freed, a decision without a free that keeps a mark set after its gather, a refill from the free list, and a group moved to the other port. A cover that is never hit fails the run. The stale fetch is reached only in the revision A order, where an egress read of the tip goes ahead of the fetch, so the revision B run leaves that cover out. In the revision B order a fetch is granted ahead of the read of its tip, and at this size nothing else holds a fetch back long enough for it to go stale.

Results
-------

The figures come from one ``make model`` run of the models described here, on the project's machine (15 cores), with four checker threads for the design and one for each variant.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - pipeline model, revision A order
     - 3,506,738
     - 10,562,624
     - 247 s
     - no error, every cover hit
   * - pipeline model, revision B order
     - 3,187,410
     - 9,683,792
     - 225 s
     - no error, every cover hit
   * - message model (earlier reclaim)
     - 18,296,232
     - 83,290,430
     - 140 s
     - no error, every cover hit
   * - pipeline variants, one thread each
     - from 174 to 81,832 each
     -
     - from 0 to 18 s each
     - each fails with its own failure
   * - message variants, one thread each
     - from 0 (the start state fails) to 13,125 each
     -
     - at most 1 s each
     - each fails with its own failure

Each pipeline run takes most of the five minutes that a model may take. It got there by fixing the revision's order for the whole run and by leaving out the reads of ports outside the model, both described under what the models leave out, and by keeping a failed parity only on a read of a tip, the only read whose entry reclaim could take. With both orders in every cycle, the outside reads and a failed parity on any read, the run had explored 11 million states after 10 minutes and was stopped. Generating and compiling each checker takes about 25 s, and the whole ``make model`` run took 16 minutes.

Decisions
---------

The specification leaves some details open, and the models had to fix them. The specification must state each of them, or the RTL must be shown to match a model that takes another choice.

- The pipeline model follows ``mrb_reclaim`` stage by stage: pick, read, gather and decide, a group in none of the stages when it is picked, and no forward from one decision to the next. The successor and the second are taken from the chain in the gather stage. The retained length is counted at I3 and lowered one cycle after a free, and the tip counts as written while the length of the next cycle (this cycle's write counted, the previous cycle's free taken off) exceeds its level. ``mrb_reclaim`` tests the length of the current cycle instead and holds back a group freed in the previous cycle, as rule 3 of the specification states, so it requests each such fetch one cycle later than the model. That form is not modelled.
- The fetch request follows the specification's condition alone. ``mrb_reclaim`` also holds back the fetch of a group being first enabled, and of a parked group or one with a chain fault. The model requests fetches in the cycle of the group's free as well (cover "fetch requested in the cycle of its group's free"), which is safe because a free never moves the tip.
- An egress read teaches the chain at the edge at which the reading pointer moves, as in the RTL, where the bank's registered entry is used in E3 and the pointer moves at the end of E3.
- The mark is set by a pointer move, which reaches reclaim one cycle after the pointer is written, and a set wins over a clear. A decision clears it when it holds, or when it frees while a member pointer equals the new head (the successor, or the second after a double free), unless its gather stage saw a move of the group. A free that leaves every member past the new head keeps the mark. A decision that cannot go ahead keeps the mark (rule 2). A learned cell does not mark the group.
- Each group has one fetch in flight at most, in a queue per bank. The request goes to the bank in the cycle after it is made, and the entry is appended at the end of the second cycle after the grant.
- A freed cell is held in a return register for one cycle and then in its bank's two-place hold. It enters the bank's ready queue when the queue is empty and no refill is in flight, and is pushed on the free list when the queue is full, no refill is in flight and the arbiter grants the write. A bank can take a return while its hold is empty, or has a place left and no return register holds a cell for it.
- A bank's allocator does one link memory operation at a time. A refill starts only when the ready queue and the hold are empty, and the queue's place stays reserved until the refill returns.
- An engine has one read in flight, and registers its next request in the cycle after its pointer moves.
- A register write of a group's bitmap is accepted only while the group is disabled and not non-empty, where non-empty includes a first cell that has matched the group and is not yet counted. The write sets the pointer of every port that joins the group to the group's tail.
- In the message model a bank performs a request as it is sent, the ingress counts and writes a cell in one step, and reclaim makes one decision at a time, taking the retained length when it decides.

What the models leave out
-------------------------

- Parity errors, except an egress read's entry failing parity on its way to reclaim. The engine's own handling of a bad entry (member bit cleared), a fetch that fails parity (parking, chain fault), a pop that fails parity, and the first enable, which sets up a chain, are not modelled.
- Core and management resets, dropped packets, the retention limit of revision B, credit counts, output queues, the crossbar and the register port's clock crossing. Credits and pacing are modelled only as idle cycles of an engine.
- Sizes beyond two of each: more groups, ports and banks, packets longer than two cells, and free lists longer than one cell. A chain never holds a third cell at this size, so levels three to eight and a full chain are not checked.
- A bank that cannot take a return is not reached. With two cells per bank, a bank whose hold keeps a cell has its other cell in its ready queue, so it has no cell left to free, and no decision is held back by the return path, no hold holds two cells, and a double free into a bank that cannot take it cannot be shown at this size. This follows from the cell count and was not confirmed by a cover. The rule and the check for a full hold are in the model but are not exercised.
- In the pipeline model, the revision B order holds in every cycle of its run, as it does at this size, where a bank never has eight free cells. A change between the orders within a run is not checked, nor is contention from the six ports outside the model, so a fetch waits only for the model's own engines, refills and the ingress write.
- In the pipeline model, register writes: the bitmaps are fixed. The registered copy of the committed tails that the engines compare is left out, because it only delays reads. The fetch lanes hold at most two requests, so the open limit of three requests is never reached. The pick may choose any candidate, which covers the order in which the design serves groups with three chain cells or more first.
- In the message model, reclaim as built (see Message model): the chain, learning from egress reads, fetches of the tip, stale fetches, the double free, the return registers and the hold. Reclaim with register writes, such as a group moved to another port while its chain is being learned, is therefore checked by neither model. The message model also leaves out the cycle between the ingress count (I2) and write (I3), which the pipeline model covers.
- The model's engine moves its pointer at the end of the cycle after its grant, one cycle sooner than ``mrb_egress``, which registers the link entry once more. The move then reaches reclaim one cycle later, as in the RTL.
- Fairness. Deadlock is checked as above, with one fixed fair choice after traffic stops in the pipeline model. A starved engine or group under endless traffic, and a loop of more than one state without progress after traffic stops, are not checked.

Variants
--------

Each variant below is the design before one of its fixes, or without one of its rules, stalls or bypasses. ``make model`` runs every one of them and requires its own failure. Rule numbers refer to *Nampa-MRB specification*, section Reclaim. The failure ids are those of *Nampa-MRB design review*, which also names the bench test of each case. Each trace is in the variant's log.

.. list-table::
   :header-rows: 1

   * - Variant
     - Model
     - Change
     - Failure
   * - EARLY_FETCH (R1)
     - pipeline
     - the tip counts as written by this cycle's retained length, which still holds a cell freed in the previous cycle
     - fetch of a tip that is not written
   * - VALID_KEPT (R2)
     - pipeline
     - a free takes no cell off the chain, so the successor is the new head itself
     - each chain cell is its predecessor's link
   * - LATE_TAIL (R4)
     - pipeline
     - tail and length written at the end of I3
     - ingress wrote a cell that is not its group's next cell
   * - MARK_CLEARED (R5)
     - both
     - a decision clears the mark whatever moved after its read, and a clear wins over a set
     - deadlock
   * - FREE_CLEARS
     - pipeline
     - a free clears the mark even when every member is past the new head
     - deadlock
   * - NO_HOLD_BACK (S5)
     - pipeline
     - a fetch or refill read of the word that the ingress writes is granted
     - link read of the word written in the same cycle
   * - NO_EXCLUSION
     - pipeline
     - the pick takes a group that is in the read, gather or decide stage
     - decision on a stale head
   * - STALE_TAKEN
     - pipeline
     - a fetch's entry is taken although the tip moved after the request (rule 7)
     - fetch entry taken after its tip moved
   * - DOUBLE_ONE_BANK
     - pipeline
     - a double free ignores the successor's bank, both its difference from the head's and whether it can take a cell
     - two cells returned to one bank in one cycle
   * - DOUBLE_UNREAD
     - pipeline
     - a double free ignores a member pointer at the successor
     - freed a cell that a member port still has to read
   * - FREE_MOVES_TIP
     - pipeline
     - a free clears the top levels of the chain instead of shifting its cells, so the tip falls back to the freed cell's successor
     - a free moved the tip
   * - PARITY_LEARNED
     - pipeline
     - reclaim takes an egress read's entry that failed parity
     - chain learned a link entry that failed parity
   * - PICK_INVALID
     - pipeline
     - the pick takes a marked group without a valid successor (rule 1)
     - a free without a valid successor
   * - EARLY_FETCH (R1), earlier reclaim
     - messages
     - a head's successor is fetched as soon as the head is set
     - successor fetched before the head cell was written
   * - VALID_KEPT (R2), earlier reclaim
     - messages
     - a free leaves the valid bit set
     - a valid successor is the head's link
   * - LOST_MARK and NO_OVERRIDE (S1), earlier reclaim
     - messages
     - a returning fetch does not mark the group, or a decision lets its clear win over that mark
     - deadlock
   * - LATE_NON_EMPTY (S4)
     - messages
     - a group counts as non-empty only while it retains cells
     - read from a port outside the packet's bitmap
   * - NO_POINTER_SET (R8)
     - messages
     - a bitmap write leaves the pointers alone
     - port joined a group without a pointer

Three variants of the pipeline model were dropped with the rules that they broke. NO_PENDING and NO_SAME_CYCLE broke the fetch-pending flag (the fetch of a new head at the ingress write that fills it), which no longer exists, because a fetch is now requested from the tip and the retained length alone. LOST_MARK cleared the mark of a decision that found no valid successor, and such a decision no longer happens, because only a group with a valid successor is picked and its chain cannot shrink before its decision. The message model keeps its variants of the earlier reclaim (marked above), which check that form only. A double free into a bank that cannot take it has no variant of its own, because no bank is closed at this size (see above). Variant DOUBLE_ONE_BANK removes both halves of the bank test and fails on the first.

In the traces, cycle or step N gives what happens in it. C0 and C1 share one link word in bank 0, C2 and C3 in bank 1. G0 starts with C0 as its next cell and G1 with C2.

Stale fetch taken
    Pipeline model, variant STALE_TAKEN, eight cycles.

    ::

        1-4    one-cell packets A and B for G0 back to back, written into C0 (cycle 3) and C1 (cycle 4);
               the fetch of C0, the tip, is requested in cycle 3
        4      the fetch is held back by the write of C1, the other half of C0's word; P1 requests C0
        5      P1's read of C0 is granted ahead of the fetch (revision A order)
        6      P1's read returns C0's entry, and the chain learns C1: the tip moves and the fetch goes stale;
               the fetch is granted
        8      the fetch returns C0's entry and is taken after C1 -> fetch entry taken after its tip moved

    Fix: rule 7, a fetch whose tip moved is dropped. Bench: ``test=backtoback`` reads and fetches on one group.

Back-to-back cells overwrite the tail (R4)
    Pipeline model, variant LATE_TAIL: tail and length written at the end of I3.

    ::

        1      one-cell packet A for G0 offered
        2      A in I2: tail C0, takes C1; one-cell packet B for G0 offered
        3      A in I3 writes C0 -> C1, tail := C1 only now; B in I2 reads the old tail C0, takes C3
        4      B in I3 writes C0 again -> ingress wrote a cell that is not its group's next cell
               (packet A is lost and C1 leaks)

    Fix: I2 writes the tail and the length. Bench: ``test=backtoback``.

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

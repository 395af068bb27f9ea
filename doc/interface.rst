Nampa-MRB interface
===================

Nampa-MRB is one slice of a tap aggregation switch. It takes packets as 128-bit cells from the lookup block on its west edge, stores each cell once in a shared buffer of 2,048 cells, and sends every packet to each port of its multicast group on eight egress cell buses on its east edge. This document gives everything that can be seen at the ports and registers. You can verify the slice from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.2 GHz. Every port except the register port is synchronous to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``mgmt_clk``
     - in
     - Management clock, 200 MHz, asynchronous to ``clk``. It may stop at any time, also during a request, which then completes when it runs again.
   * - ``mgmt_rst_n``
     - in
     - Management reset, active low, asynchronous assertion.

Each reset must be held low for at least four cycles of its own clock. Its release is synchronized inside the slice. In the text below, edge E0 is the first rising edge of ``clk`` at which ``rst_n`` is sampled high, and edge M0 the first rising edge of ``mgmt_clk`` at which ``mgmt_rst_n`` is sampled high. The core leaves reset after edge E3 and the management logic after edge M3. Within three rising edges of ``clk`` after ``rst_n`` falls, the core is in reset, and the same holds for ``mgmt_clk`` and ``mgmt_rst_n``.

Ingress cell bus
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - A cell is offered.
   * - ``in_ready``
     - out
     - The slice takes the offered cell. Driven from a register.
   * - ``in_sop``
     - in
     - First cell of a packet.
   * - ``in_eop``
     - in
     - Last cell of a packet. A one-cell packet has both ``in_sop`` and ``in_eop``.
   * - ``in_bytes[3:0]``
     - in
     - Valid bytes in the cell, 0 meaning 16.
   * - ``in_bitmap[7:0]``
     - in
     - Destination ports of the packet, bit N for egress port N. Read with the first cell only.
   * - ``in_data[127:0]``
     - in
     - Cell data.

A cell moves at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high. The sender may raise ``in_valid`` whatever ``in_ready`` is, and must hold the cell and its fields until it moves. The slice can take one cell in every cycle.

The sender must keep the packet framing: a packet starts with ``in_sop`` and ends with ``in_eop``, and no packet is longer than 1,024 cells. A cell without ``in_sop`` outside a packet is discarded and not counted, and a cell with ``in_sop`` inside a packet starts a new packet, which leaves the old one without its end. Other groups are never affected.

A packet is matched on its first cell. Its bitmap is compared with the bitmaps of the enabled groups, and the packet joins the lowest-numbered enabled group whose bitmap equals ``in_bitmap``. Every later cell of the packet goes to the same group, even if the group is disabled meanwhile. A packet that matches no enabled group, and every packet whose bitmap is zero, is taken whole and discarded, and ``DROP_COUNT`` counts it once.

``in_ready`` is low while the core is in reset, while ``CONFIG.ENABLE`` is 0, and while the slice's two-cell input buffer is full. The input buffer fills while no free cell is ready, and for a few cycles also while a first enable takes the ready cell or while reclaim holds back the ingress, even with many cells free. Once every free cell is used, up to three more cells can be taken: one waits for a free cell and two wait in the input buffer. After a core reset ``in_ready`` is first high in the cycle after edge E4, so the first cell can move at edge E5.

A packet of a group whose ports take no cells stays in the buffer. Once the buffer is full, the first cell that needs a free cell waits, and from then on ``in_ready`` stays low for every group until a port takes cells or the core is reset. Until such a cell comes, packets that need no cell are still taken and dropped.

Egress ports
------------

There are eight ports, N = 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``egN_valid``
     - out
     - A cell is sent. High for one cycle per cell.
   * - ``egN_sop``
     - out
     - First cell of a packet. Valid with ``egN_valid``.
   * - ``egN_eop``
     - out
     - Last cell of a packet. Valid with ``egN_valid``.
   * - ``egN_bytes[3:0]``
     - out
     - Valid bytes, as received. Valid with ``egN_valid``.
   * - ``egN_data[127:0]``
     - out
     - Cell data, as received. Valid with ``egN_valid``.
   * - ``egN_credit``
     - in
     - Credit return. Each cycle in which it is high returns one credit.

All outputs come from registers. A port sends a cell only while it holds a credit, and each cell takes one credit. The credit count is zero after a core reset, and the MAC returns its initial credits once the core is out of reset. A port holds at most 31 credits, so a MAC must have no more than 31 cells outstanding. Consecutive cells of a port are at least four cycles apart, so a port sends at most 250 cells in 1,000 cycles.

A port sends each packet of each group whose bitmap has bit N, whole and in the order in which the packets entered the slice. It sends all cells of one packet before any cell of another, so packets are never interleaved. When several groups have packets for one port, the port serves them in round-robin order by whole packets; the order between groups is otherwise free. A packet takes part in this order from at most 24 cycles after its last cell is written, and a port may choose its next group up to 20 cycles before it sends the last cell of its current packet. A port never starts a packet that has not been received completely. Cells of one packet may be separated by gaps, for example while the port has no credit.

After a core reset, a credit that is high at edge E4 or later is counted, and one that is high at edge E3 or earlier is ignored. ``egN_valid`` is low from the third rising edge of ``clk`` after ``rst_n`` falls until a cell is sent after the reset. A packet cut by a core reset is not completed, so the MAC's egress side must share the core reset and discard a packet that it has only partly received.

A read takes four cycles from the engine's request register to the port's output register, or five when an ingress write to the same bank takes the cycle. A read that meets another read in its bank waits for the arbiter, which grants the engines in round-robin order, starting after the engine granted last. After a core reset every arbiter starts as if engine 0 had been granted last, so engine 1 goes first. Each port reads up to three cells ahead, and a cell read ahead waits in the port's queue for its four-cycle slot.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request. Held high with its fields until ``reg_ack``.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[11:0]``
     - in
     - Register address (a word address).
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - High for one cycle when the request is done.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high, and 0 otherwise.
   * - ``reg_error``
     - out
     - The request was refused or its address is not mapped. Valid while ``reg_ack`` is high, and 0 otherwise.

All register port signals are synchronous to ``mgmt_clk``. A request starts at the first rising edge of ``mgmt_clk`` at which ``reg_req`` is high, and ends with the cycle in which ``reg_ack`` is high. The requester drops ``reg_req`` in the cycle after ``reg_ack``, or keeps it high with the fields of a new request. ``reg_ack`` comes between 3 and 12 cycles of ``mgmt_clk`` after the request starts while the core is running.

A write that is refused or has an unmapped or read-only address changes nothing and returns ``reg_error``. A read of an unmapped address returns 0 with ``reg_error``.

Requests are taken one at a time, and each is performed in the core in a single ``clk`` cycle. A read therefore returns the register as it was in that cycle. Traffic in that same cycle (a counter increment, a change in a retained length) is not included.

Registers
---------

All registers are 32 bits wide. Bits that are not listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CONFIG``
     - RW
     - 0x00000001 (revision B: 0x000000F1)
     - Bit 0 ``ENABLE``: the ingress takes cells. Bits 7:4 ``LIMIT``: reserved in revision A (read 0, writes ignored); the retention limit in revision B, see below.
   * - 0x001
     - ``STATUS``
     - RO
     - 0x00000001
     - Bit 0 ``FREE_READY``: a free cell is ready for the next group that is enabled for the first time. Bit 1 ``PARITY_ERROR``: a link entry has failed its parity check since the last core reset. Bits 15:8 ``BANK_PARITY``: the banks in which such an entry was found.
   * - 0x002
     - ``DIAG``
     - RW
     - 0
     - Bit 0 ``INJECT_PARITY``: the next link entry that the ingress writes is written with its parity bit inverted. The bit clears itself when that entry is written.
   * - 0x004
     - ``DROP_COUNT``
     - RO
     - 0
     - Packets discarded by the ingress. Wraps at 2\ :sup:`32`.
   * - 0x005
     - ``PARITY_COUNT``
     - RO
     - 0
     - Cycles in which a link entry read failed parity. Reads that fail in one cycle count once, and one bad entry may be counted again by a later reader.
   * - 0x008 + B
     - ``FREE_COUNT[B]``
     - RO
     - 256
     - Free cells of bank B (B = 0 to 7): cells that hold no retained cell and are not held by a group as its next cell.
   * - 0x010 + 2N
     - ``CELLS_SENT[N]``
     - RO
     - 0
     - Cells sent by egress port N. Wraps at 2\ :sup:`32`.
   * - 0x011 + 2N
     - ``PACKETS_SENT[N]``
     - RO
     - 0
     - Packets sent by egress port N, counted at the last cell. Wraps at 2\ :sup:`32`.
   * - 0x100 + G
     - ``GROUP[G]``
     - RW
     - 0
     - Group G (G = 0 to ``NUM_GROUPS`` - 1). Bits 7:0 ``BITMAP``, bit 8 ``ENABLE``, bit 9 ``NON_EMPTY`` (read only).
   * - 0x200 + G
     - ``RETAINED[G]``
     - RO
     - 0
     - Bits 11:0: the cells that group G holds, which are written and not yet freed.

Writes to ``CONFIG``, ``DIAG`` and ``GROUP[G]`` are the only writes that can succeed. Every other address refuses a write.

Groups
------

A group holds its packets as one linked list of cells, which each member port reads through its own pointer. A cell is freed once every member port has read it. With nothing else to free, ``RETAINED[G]`` and ``FREE_COUNT`` show the free within 10 cycles after the last member port sends the cell. Reclaim frees at most two cells per cycle, of one group, so under load this can take longer. ``RETAINED[G]`` counts the cells of group G that are written and not yet freed. A group is non-empty (``NON_EMPTY`` = 1) while it retains a cell, and from at most two cycles after a first cell is matched to it until that cell is counted in ``RETAINED[G]`` (in revision B, unless the limit drops that cell). A bitmap can only change while the group is disabled, and register writes are at least one full handshake apart, so a packet that has matched a group always keeps the bitmap it matched.

Each group also holds one free cell as the place of its next write. The group takes it at its first enable after a core reset and keeps it through later disables, so the sum of the eight ``FREE_COUNT`` values is 2,048 less the retained cells, less one cell for each group that has been enabled since the reset.

A write to ``GROUP[G]`` is refused with ``reg_error``, and changes nothing, when:

- it would enable the group with a ``BITMAP`` of zero;
- it would enable the group with a ``BITMAP`` equal to that of another group that is enabled or non-empty;
- it would enable the group for the first time since the core reset while ``STATUS.FREE_READY`` is 0;
- it changes the ``BITMAP`` of a group that is enabled or non-empty.

An accepted write to a group that is empty sets every port's pointer for that group to the group's next cell. The write never moves a pointer past a packet that matched the group before the write took effect, even where ``NON_EMPTY`` has not yet risen for its first cell. A write that clears ``ENABLE`` stops the group from matching at the next first cell. A packet that matched the group before it completes, and the ports send every packet that the group retains.

After a link entry fails parity, no member port sends that cell or any later cell of its group (a packet in progress is left without its end), and the group holds its cells, and every packet that it still matches, until a core reset. Disable the group at once. Only a core reset frees its cells, and until then the group stays non-empty, so its bitmap cannot be given to another group.

Ordering and collisions
-----------------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ingress write and an egress read in the same bank and cycle
     - The write goes first. The read is granted in the next cycle if no other read takes it, and its cell leaves one cycle later.
   * - A port reading a group's cell while that cell is being freed
     - Never happens. A cell is freed only after every member port's pointer has moved past it, and a pointer moves once the cell's data has left the memory.
   * - A link read of the word that the ingress writes in the same cycle
     - Never happens. The bank holds the read back for one cycle.
   * - A group write and a first cell that could match that group
     - The cell is matched either against the configuration before the write or against the one after it, never a mix. Which is free, because the write crosses from ``mgmt_clk``. A cell that matched before a disable or a rewrite completes its packet, to the members that it matched, also when the write takes effect in the very cycle after the match.
   * - A register read and a counter increment in the same cycle
     - The read returns the count before the increment.
   * - Two groups enabled with one bitmap
     - Never happens. The second enable is refused.
   * - A core reset alone, during traffic
     - The buffer is emptied, every group is disabled and forgets its next cell, and every counter and status bit clears. ``in_ready`` and every ``egN_valid`` fall within three cycles, credits are ignored until edge E4, and a register request that the core has not yet performed waits without acknowledge until the core is out of reset, then is performed. One that it performed before the reset may be acknowledged while the core is in reset. A request that meets a core reset may be performed both before and after it, and a read acknowledged across the reset may return the value from before it.
   * - A management reset alone, during a request
     - Traffic goes on. The request ends without ``reg_ack``. A write in it is either performed whole or not at all; which is free. ``reg_req`` is first sampled again at edge M4, and the first request after the reset is acknowledged within the usual 3 to 12 cycles.

Revision B
----------

Revision B adds two changes. Everything else is as above. In this section cycle k is the cycle of ``clk`` that ends at rising edge k.

Retention limit (ECO b)
~~~~~~~~~~~~~~~~~~~~~~~

Revision B gives ``CONFIG`` a second field.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - ``ENABLE``
     - RW
     - 1
     - The ingress takes cells.
   * - 7:4
     - ``LIMIT``
     - RW (revision A: reads 0, writes ignored)
     - 15
     - Retention limit of every group, in units of 128 cells.

``CONFIG`` therefore resets to 0x000000F1. A write to ``CONFIG`` sets both fields, so when you change ``ENABLE``, write back the ``LIMIT`` that you read.

A packet that matches group G is dropped at its first cell when G retains more than ``LIMIT`` x 128 cells. The packet is then taken whole and discarded like an unmatched packet. None of its cells is written, no port sends any of them, ``RETAINED[G]``, the free counts and the group's tail stay as they were, ``NON_EMPTY`` follows the group's written cells alone, and ``DROP_COUNT`` counts the packet once. Unmatched packets and packets with a zero bitmap are dropped as in revision A. Every drop is counted once, whatever mix of unmatched and limit drops arrives back to back.

The decision is made at the first cell alone. Once a first cell has been accepted, every later cell of its packet is written, also when ``LIMIT`` is lowered or the group passes the limit during the packet, so a group can exceed the limit by the rest of a packet.

.. list-table::
   :header-rows: 1

   * - ``LIMIT``
     - A first cell of group G is dropped when the compared length is
   * - 0
     - 1 or more
   * - N (1 to 14)
     - N x 128 + 1 or more
   * - 15 (reset)
     - 1,921 or more

The ingress decides each cell in one cycle, its decision cycle, in which the cell is either given its place in the group's list or dropped. A first cell's decision cycle is at the earliest the cycle after its match cycle, the cycle in which it leaves the match stage. The limit decides a first cell in its match cycle m, from the group's length and ``LIMIT`` as they stood before it:

- the length is ``RETAINED[G]`` in cycle m - 1, which counts every cell of G accepted in a decision cycle up to m - 3 (dropped cells never count),
- a cell that reclaim frees in cycle m - 3 or earlier is no longer counted, and a cell freed in cycle m - 2 or later still counts,
- ``LIMIT`` is the value it holds in cycle m - 2, so a ``CONFIG`` write whose commit cycle is w applies to first cells whose match cycle is w + 3 or later.

With no cell of G freed (its ports hold no credits, for example), you can therefore predict the outcome exactly: a first cell of G is dropped when more than ``LIMIT`` x 128 cells of G were accepted in decision cycles up to three cycles before its match cycle. The cells of G accepted in the first cell's match cycle and the two cycles before it are not yet counted. When they carry G past ``LIMIT`` x 128, the first cell is still accepted. Decisions come one per cycle, so at most three cells are not counted, and with three idle decision cycles after the last cell of G, none is. Short packets of G back to back can therefore let up to three more packets in (with ``LIMIT`` = 0 and one-cell packets, the first four are accepted).

In revision B the match also sees a group write to ``ENABLE`` one cycle after its commit cycle, so a first cell whose match cycle is the cycle after the commit still meets the group's old ``ENABLE``. This lies inside the window that the collision table leaves open for a group write and a first cell, since ``reg_ack`` comes several cycles later.

A first cell that waits in the match stage while the ingress stalls, for one of the causes that section Ingress cell bus gives, is decided in the cycle in which it leaves it. Once it has left, its outcome is fixed: a lowered ``LIMIT`` no longer drops it while it waits for a free cell, and a first cell over the limit never waits for one.

Arbiter order while a bank is low on free cells (ECO a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is low in a cycle when its ``FREE_COUNT[B]``, as a read in that cycle would return it, is below eight. That count includes the bank's cells in the ready queue and the returned cells that wait to be pushed on its free list. A take of a free cell, or a return of a freed cell, changes it at the end of the following cycle, so the low test sees the change two cycles later.

In revision A an egress read of a bank always goes ahead of its link memory requests (allocation refills, successor fetches and free-list returns). In revision B, when a link memory request of bank B waits in a cycle in which bank B is low, the next cycle belongs to the link memory requests: no egress read of bank B is granted in it, and the waiting requests are granted in the order

1. allocation refills
2. successor fetches
3. free-list returns

In every other cycle the order of revision A holds, egress reads first, round-robin over the ports. A link memory request of a low bank therefore waits at most one cycle behind egress reads, and while requests keep waiting, they go ahead of egress reads in every other cycle at least. An egress read can wait behind these requests as behind any contention, and the port's three-cell queue absorbs the delay. The read of a port whose bank is idle still takes at most five cycles.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ``CONFIG`` write and a first cell of a group near the limit
     - ``LIMIT`` changes at the end of the write's commit cycle in the core, before ``reg_ack``, and applies from the third cycle after the commit cycle. A first cell that moves on the bus after the ``mgmt_clk`` cycle in which ``reg_ack`` is high is compared with the new ``LIMIT``. A first cell whose match cycle came before the request started is compared with the old one. For a cell in between, either is possible, because the write crosses from ``mgmt_clk``. A packet already accepted is never dropped.
   * - A packet that the limit drops while no free cell is ready
     - The packet is dropped without waiting for a free cell, as an unmatched packet is.
   * - A limit drop and an unmatched drop back to back
     - Both are counted in ``DROP_COUNT``, one each.

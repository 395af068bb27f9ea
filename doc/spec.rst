Nampa-MRB specification
=======================

Nampa-MRB is the multicast replication buffer of one slice of a tap aggregation switch. Eight slices make up the chip, and each feeds eight 25GbE tool ports. The slice takes one 128-bit cell per cycle of ``clk`` (1.2 GHz) from the lookup block on its west edge, stores it once in a shared buffer of 2,048 cells, and sends it to every member port of its multicast group on eight credit-based cell buses on its east edge. Each port sends at most one cell every four cycles. What you can see at the ports and registers is specified in *Nampa-MRB interface*, and this document does not repeat it.

Packets with the same destination bitmap form a group. A group holds its packets as one singly linked list of cells, and each member port reads the list through its own read pointer. A cell is freed once the slowest member has read it. The starting point is the SRAM-based shared buffer of "Ultra-Low-Latency Data Link Layer TX Buffer Architecture for Wireless Communications", section IV, where a free list feeds many lists from one pool, writes run beside the other operations, and read and delete exclude each other (section IV, Operation Latency). The slice departs from it in three ways. A list has up to eight readers instead of one. The delete is made by a reclaim unit once every reader has passed a cell. The memory is split into eight banks, so that one cell can be written and two read in every cycle.

The number of groups is the parameter ``NUM_GROUPS``, planned at 48 and accepted from 16 to 64. It sets most of the logic and none of the throughput.

Buffer organisation
-------------------

A cell pointer is 11 bits, ``{bank[2:0], index[7:0]}``. Each of the eight banks holds 256 cells in its cell memory and their link entries in its link memory. A link entry is 32 bits wide:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - ``next``, pointer to the following cell of the list
   * - 11
     - ``eop``, the cell is the last of its packet
   * - 15:12
     - ``bytes``, valid bytes of the cell, 0 meaning 16
   * - 16
     - ``parity``, even parity over bits 15:0
   * - 31:17
     - unused, written 0

Two entries share one 64-bit link word. The entry of cell ``index`` lies in word ``index[7:1]``, in the half that ``index[0]`` selects, and each half is written alone through the write mask. The same link memory threads the bank's free list, so a free cell's ``next`` names the following free cell.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - ingress
     - ``mrb_ingress``
     - input skid register, group match, drop counter, tail pointer and retained-length update per group, cell and link write with the pre-allocated successor
   * - allocator
     - ``mrb_allocator``
     - per bank a counter of never-used cells, a free list in link memory, a free count, a short queue of ready cells, and the bank choice for the next cell
   * - bank (8)
     - ``mrb_bank``
     - cell memory, link memory, arbiter, read data register
   * - egress engine (8)
     - ``mrb_egress``
     - read pointer per group with two read ports, packet-available test, round-robin over groups by whole packets, read request, output queue, credit counter, port pacing, output register
   * - crossbar
     - ``mrb_xbar``
     - 8x8 crossbar of 128-bit read data from the bank read registers to the engines, one register stage
   * - reclaim
     - ``mrb_reclaim``
     - heads memory, successors and their valid bits, retained lengths, marks, one group decision per cycle, cell returns to the allocator
   * - registers
     - ``mrb_regs``, ``mrb_reg_port``
     - control and status registers in the ``clk`` domain, and the register port with its request/acknowledge crossing in the ``mgmt_clk`` domain
   * - wrappers
     - ``mrb_cell_ram``, ``mrb_link_ram``, ``mrb_head_ram``, ``mrb_clock_gate``, ``mrb_sync``, ``mrb_reset_sync``
     - the only modules that name kit cells or macros

Ingress
-------

The ingress runs four stages, one cell per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - Registers the offered cell at the west edge. ``in_ready`` comes from a register, so a skid register takes the one cell that can arrive in the cycle after ``in_ready`` falls.
   * - I1
     - On a first cell, compares ``in_bitmap`` with the bitmaps of the enabled groups, and the lowest matching index wins. Later cells of the packet keep its group. A packet that matches nothing, or whose bitmap is zero, is marked for dropping.
   * - I2
     - Reads the group's tail and retained length, takes a ready cell from the allocator as the successor, and writes the successor as the new tail and the length plus one at the end of the cycle. Tells the arbiter of the bank that I3 will write, and the link word it will write.
   * - I3
     - Writes the cell data at the old tail and the link entry ``{successor, eop, bytes, parity}``. On the last cell of the packet, moves the group's committed tail to the successor.

Because I2 writes the tail and the length in its own cycle, the next cell of the same group, one cycle behind, reads both already updated. Each group holds one pre-allocated cell, taken at its first enable after a core reset and kept through later disables, so the tail always names the cell that the next write fills. The committed tail moves only when a packet's last cell is written, so an egress port never starts an incomplete packet (a 25GbE MAC cannot take an underrun).

A dropped packet is taken whole, and ``DROP_COUNT`` counts it once. A disabled group stops matching at the next first cell, and a packet in progress completes. The ingress stalls while the allocator has no ready cell. Every other cell of the buffer then belongs to a complete packet or is a group's pre-allocated cell, so a packet shorter than the buffer always completes once its ports take cells.

Allocator and free lists
------------------------

Each bank keeps its own free cells. After a core reset a bank hands out its never-used cells from a counter, and only then uses its free list, so the free lists need no initialization pass and ``in_ready`` rises a few cycles after reset. A bank's ready queue is refilled from the counter without a memory access, or from the head of the free list by a link read that returns the next free cell. The free count of each bank (``FREE_COUNT``) covers the counter, the list and the queue.

The allocator picks banks in rotation and passes over a bank that has no ready cell, so successive cells of a packet go to different banks while more than one bank has a ready cell. A freed cell from reclaim goes straight into its bank's ready queue while the queue has room, and is otherwise pushed on the bank's free list by a link write. An allocation and a return in one cycle therefore meet in the queue without touching the link memory. A refill read whose entry fails parity is never followed, and the allocator stops using that bank's list until a core reset.

Banks and arbiter
-----------------

Each bank has a single-port cell memory (256x128) and a two-port link memory (128x64, one read and one write each cycle). The ingress write has a slot of its own and is never delayed. The arbiter grants one of the other requests each cycle. Because the cell memory has one port, a bank that the ingress writes in a cycle grants no egress read in that cycle, only a request that uses the link memory alone.

.. list-table::
   :header-rows: 1

   * - Request
     - Cell memory
     - Link memory
     - Condition
   * - ingress write
     - write
     - write
     - own slot, never delayed
   * - egress read (cell and link entry together)
     - read
     - read
     - not in a cycle with an ingress write to the bank
   * - reclaim read (link entry of a head, for its successor)
     -
     - read
     - not of the word that the ingress writes in that cycle
   * - free-list return (a freed cell pushed on the list)
     -
     - write
     - not in a cycle with an ingress write to the bank
   * - allocation refill (next cell of the list)
     -
     - read
     - not of the word that the ingress writes in that cycle

The ingress tells the arbiter one cycle ahead both the bank and the link word that I3 will write. The arbiter holds back a link read of that word for one cycle, because the link memory gives no defined read data for a word that is written in the same cycle. This also covers a read of the other half of the written word.

Priorities in revision A, highest first:

1. egress reads, round-robin over the eight engines
2. allocation refills
3. reclaim reads
4. free-list returns

In revision B (ECO a), while the bank's free count is below eight, reclaim reads and free-list returns move ahead of egress reads.

At full load the eight arbiters see at most five requests per cycle between them (two egress reads, one reclaim read, one return and one refill) against seven grants, since one bank is being written. The cell memories see one write and at most two reads per cycle.

Egress engines
--------------

An engine serves the groups whose bitmap has its port. The committed tails are registered once and sent east on one bus, and each engine compares them with its own pointers. It reads a group only while its pointer for that group differs from the group's committed tail, finishes a packet before it moves on, and moves round-robin over groups by whole packets. The read of one cell runs as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - The engine's request register holds the cell pointer.
   * - E1
     - The request crosses to its bank and is arbitrated. Both macros capture the address at the end of E1.
   * - E2
     - The link entry returns to the engine at the end of E2, and the bank read register takes the cell data at the same edge. The pointer moves to ``next``.
   * - E3
     - The crossbar register takes the data.
   * - E4
     - The port's output register sends the cell with ``sop``, ``eop`` and ``bytes``.

The next pointer is back two cycles after the request, while the port needs a cell only every four cycles. An engine keeps a short queue of cells ahead of its output register (three cells), so a read delayed by contention costs no output slot. A port sends a cell only while it holds a credit. The credit counter is five bits wide and is zero after a core reset. The port's pacing keeps its cells at least four cycles apart.

A read pointer moves once the cell's data has left the memory, so reclaim can free a cell while its copy still waits in an engine's queue. The pointer array has a second read port for reclaim, muxed at the engine and registered before it travels. An engine that receives a link entry with a parity error parks that group, and the error is counted and held in ``STATUS`` until a core reset. An accepted write of a group's bitmap sets every port's pointer for that group to the group's tail.

Crossbar
--------

Each engine has an 8:1 multiplexer over the eight bank read registers, selected by the bank of its own request two cycles earlier, and registered in E3. A bank grants one read per cycle, so each bank register feeds at most one engine in a cycle. A cell that goes to several ports is read once for each port. The read data leaves each bank inward, toward the middle band, where the crossbar stands.

Reclaim
-------

Reclaim frees the head cell of a group once no member port still has to read it. Per group it keeps the following state.

.. list-table::
   :header-rows: 1

   * - State
     - Storage
     - Written by
   * - head
     - heads memory (two-port 64x64), one word per group
     - each free, and the group's first enable
   * - successor and its valid bit
     - flops
     - a returning link read (sets valid), a free (clears valid)
   * - retained length, 12 bits
     - flops
     - ingress I2 (plus one), a free (minus one)
   * - mark
     - flop
     - egress pointer moves, decisions, returning link reads
   * - fetch-pending flag
     - flop
     - a free that moves the head onto an unwritten cell, the ingress write that fills it

Each cycle reclaim decides one marked group, chosen in round-robin order. It reads the group's head from the heads memory, the eight engines' pointers for the group through their second read ports, the successor, its valid bit and the retained length. It frees the head when all three of the following hold:

- the group retains at least one cell
- the successor is valid
- no member port's pointer equals the head

A free returns the head to its bank as a free-list return, writes the successor into the heads memory as the new head, clears the valid bit and lowers the retained length by one. If the new head has been written, a link read of its entry (the fetch) is issued. The fetch returns the next successor in about three cycles, inside the four cycles that the slowest member needs for its next cell. The new head and the cleared valid bit are forwarded to a following decision on the same group. That decision takes them from the forward path and does not read the heads memory at the address written in that cycle, because the macro gives no defined read data then.

The reclaim rules are these:

1. A successor becomes valid only from a link read issued after the head cell's link entry was written. A decision on an entry whose successor is not valid frees nothing.
2. When a fetched successor becomes valid, the group's mark is set again, overriding a clear from a decision that read the older entry.
3. The fetch-pending flag is set when the head moves onto a cell not yet written, including the group's pre-allocated cell at its first enable. The ingress write that fills the cell issues the fetch and clears the flag, also when the flag is set and the write lands in one cycle.
4. The heads memory holds only heads and is written once per free. Successors and valid bits are flops written by returning link reads, so a fetch return never shares the macro's write port with a free.
5. A pointer move of the group on any port sets its mark. A decision that frees keeps the mark. A decision that frees nothing clears the mark only if no pointer of that group moved after its pointers were read, and a mark set and cleared in one cycle stays set.
6. The retained length changes by one for each counted cell and for each freed cell, and both on one group in one cycle cancel. A group is non-empty from the match of a first cell until that cell is counted, and afterwards while its retained length is not zero.

A fetch whose entry fails parity leaves the successor invalid, so the group's cells stay held. The error is counted and held in ``STATUS``. The exact stage contents of the decision pipeline are given with the RTL.

Registers
---------

All control and status registers are in the ``clk`` domain, in ``mrb_regs``. The register port, ``mrb_reg_port``, runs on ``mgmt_clk`` and passes each request to the core through ``mrb_sync`` synchronizers, with its fields held stable by the requester until ``reg_ack``. The answer returns the same way. Each request is performed in a single ``clk`` cycle. The register map, the refusal rules for group writes and the counters are given in *Nampa-MRB interface*, sections Registers and Groups.

In revision A bits 7:4 of ``CONFIG`` have no flops. ECO b adds them (reset value 15, or 1,920 cells).

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit name
     - Count
     - Size (um)
     - Area (um2)
     - Wrapper
   * - cell memory, single port
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 8 x 1,404.48
     - ``mrb_cell_ram``
   * - link memory, one read and one write port
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 8 x 280.90
     - ``mrb_link_ram``
   * - heads memory, one read and one write port
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 234.08
     - ``mrb_head_ram``

The 17 macros take 13,717 um2. All their signal pins are on the west edge on M4, and their supply pins are M4 stripes across the macro. The kit's models of the two-port memories have the wrong ports, so the project's own models are used, and they report a read of a word that is written in the same cycle as an error.

Each memory has only a typical timing view (0.7 V, 25 C), so every memory instance carries a 10% derate in every timing corner. Each memory input needs about 55 ps of hold at the fast corner. To keep the hold repair small, the link memory's 64 mask pins are driven from one net per half-word and the heads memory's from its write enable. Sign-off assumes 3 mW for each cell memory and 1.5 mW for each two-port memory, 37.5 mW in all.

Sizes
-----

The main sizes below are derived from the design's bus widths and the kit's cell and macro dimensions. They are estimates until the first synthesis and placement, whose counts runs/ records.

**Flops.** The estimate is 13,000 flops at ``NUM_GROUPS`` = 48. The groups whose size the design fixes are:

.. list-table::
   :header-rows: 1

   * - Flops
     - Bits
     - At 48 groups
   * - read pointers, 8 ports x groups x 11
     - 88 per group
     - 4,224
   * - tails and committed tails
     - 22 per group
     - 1,056
   * - retained lengths
     - 12 per group
     - 576
   * - successors and valid bits
     - 12 per group
     - 576
   * - group bitmap and enable
     - 9 per group
     - 432
   * - marks and fetch-pending flags
     - 2 per group
     - 96
   * - bank read registers
     - 8 x 128
     - 1,024
   * - crossbar registers
     - 8 x 128
     - 1,024
   * - output registers (valid, sop, eop, bytes, data)
     - 8 x 135
     - 1,080
   * - counters (drop, parity, cells and packets per port) and free counts
     - 18 x 32 + 8 x 9
     - 648

These rows give 10,736 flops, of which 6,960 (145 per group) scale with the group count. About 2,300 flops then remain within the estimate for the ingress stages, the allocator queues, the arbiters, the engines' output queues and the register port. Note that three whole cells of queue per engine would take about 3,200 flops on their own, so the estimate holds only if the crossbar and output registers count among the queue's places. At ``NUM_GROUPS`` = 16 the group-scaled flops fall to 2,320, which removes about a third of the flops together with the pointer comparisons that scale with them.

**Cell area.** ASAP7's scan flop (``SDFHx1``, 1.35 x 0.27 um) takes 0.3645 um2, so 13,000 scan flops take about 4,740 um2. The estimate is 10,700 um2 of cells after scan insertion, and about 10,000 um2 at the floorplan. The first synthesis counts the cells, and ``NUM_GROUPS`` is then set within 16 to 64 to come nearest 88,000 placed instances, allowing for the repair, hold and clock tree cells that the first placement shows, including the hold cells on the 2,398 memory inputs.

**Outline.** The core is a rectangle 1.5 times taller than wide at 56% utilization, counting macros. Its area is (cells + 13,717 um2) / 0.56.

.. list-table::
   :header-rows: 1

   * - Cell area (um2)
     - Core area (um2)
     - Width (um)
     - Height (um)
     - Density outside the macros
   * - 10,000
     - 42,352
     - 168.0
     - 252.0
     - 35%
   * - 10,700
     - 43,602
     - 170.5
     - 255.7
     - 36%

The outline is computed from the first synthesis and frozen at RTL freeze. The figures below use the planned 168 um by 252 um.

**Bands.** One bank is a cell memory (16.72 um), a channel of about 8 um and a link memory (8.36 um), 33.08 um in all. Four banks take 132.3 um of the width and leave an east strip of 35.7 um. Each bank band is as tall as the cell memory, 84 um. The two bands take 168 um of the height, and the remaining 84 um hold the middle band (about 74 um) and the south strip (about 10 um).

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells at 60% (um2)
   * - middle band, less the heads memory
     - 12,198
     - 7,319
   * - east strips, two
     - 5,994
     - 3,597
   * - bank channels, eight
     - 5,376
     - 3,226
   * - beside the link memories, eight
     - 3,371
     - 2,023
   * - south strip
     - 1,680
     - 1,008

The middle band holds most of the logic and is the region that limits the density. Macro halos and keep-outs are not subtracted here.

**Wires.** The crossbar takes 8 x 128 = 1,024 wires from the bank read registers and gives 1,024 to the engines, through 1,024 8:1 multiplexers. About 1,750 wires run east-west past the bank columns:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - read data of the six banks west of the crossbar, 6 x 128
     - 768
   * - committed tails to the engines, 48 x 11
     - 528
   * - ingress write to the banks (data, link entry, address)
     - about 155
   * - egress requests and returning link entries
     - about 230
   * - pointers to reclaim, 8 x 11
     - 88

The middle band offers about 1,540 M4 tracks and 1,150 M6 tracks (pitches 0.048 um and 0.064 um), before power straps. The memories block M1 to M4 only, so each bank band offers another 1,310 M6 tracks over the macros for east-west buses, and M5 and M7 carry north-south ones.

Floorplan
---------

::

                           north, 168 um (planned)
     +----------------------------------------------------------+
     | C0>|ch|<L0  C1>|ch|<L1  C2>|ch|<L2  C3>|ch|<L3 | eg0     |  bank band 0-3
     |                                                | eg1     |  84 um
     +----------------------------------------------------------+
     | ingress | allocator  reclaim  heads | crossbar           |  middle band, about 74 um
  W  | regs    |                           | eg2 eg3 eg4 eg5    |  E
     +----------------------------------------------------------+
     | C4>|ch|<L4  C5>|ch|<L5  C6>|ch|<L6  C7>|ch|<L7 | eg6     |  bank band 4-7
     |                                                | eg7     |  84 um
     +----------------------------------------------------------+
     | register port, mgmt_clk logic, scan, clocks, resets      |  south strip
     +----------------------------------------------------------+
                      south, clk enters near the centre

   C = cell memory, mirrored, pins facing east (>)
   L = link memory, pins facing west (<)
   ch = channel of about 8 um with the bank's arbiter and read register

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - bank bands
     - Banks 0 to 3 in a row along the north edge, banks 4 to 7 along the south strip. Each cell memory faces its link memory across the channel.
   * - channels
     - Arbiter, read data register and link entry registers of the bank. Channel mouths get soft placement blockages.
   * - middle band
     - Ingress and registers at the west, next to the ingress pins. Allocator, reclaim and heads memory in the centre. Crossbar and engines 2 to 5 toward the east.
   * - east strips
     - Engines 0 and 1 beside the north band and engines 6 and 7 beside the south band, each next to its pins.
   * - south strip
     - Register port and the rest of the ``mgmt_clk`` domain, the south pins and the clock entry.

Each region's density is set from the first synthesis and held near 60%. The pins follow the data flow: ingress on the west edge, egress on the east edge in port order with port 0 northmost and each credit beside its port, and the register port, scan, clocks and resets on the south edge. The port registers stand within a few microns of their pins.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and M7 straps that are the block's supply pins. The macros' M4 supply stripes are reached from the M5 straps that cross them. Signals route on M2 to M7.

One contiguous vertical band, a third of the die width, carries no M7 shape of the block, neither signal nor supply, and is left to the top level's inter-slice bus. At the planned width it is 55 um to 56 um wide, and it is set from the frozen die width so that it never covers less than a third of the M7 tracks. Its position is chosen with the first congestion map and stated in *Nampa-MRB integration notes*. Under the band, cells are fed through M6 alone from the M7 straps on either side, up to about 28 um away. The M6 straps there are therefore wider or denser than elsewhere.

The static IR drop target is 2.5% of the supply per rail, measured from the block's own supply pins. The top level feeds the block where its M8 straps cross the M7 straps, and its own drop adds to the block's. The strap widths and pitches are set in the grid script, and the drop at the workload's power, across the reserved band too, is recorded in runs/ from the sign-off ir check.

Clocking
--------

The core clock ``clk`` (1.2 GHz, period 833 ps) enters on the south edge near the centre. The management clock ``mgmt_clk`` (200 MHz) is asynchronous to it and clocks only the register port in the south strip. Both clocks run at 100 MHz in the shift mode.

The tree is built for the registers alone. The memories' clock pins are hung on the register tree after clock tree synthesis, at the leaves nearest them, so that a memory is clocked close to the registers that drive it. This keeps the hold repair on the 2,398 memory inputs small.

Register groups of eight bits or more with a common enable (pointer array rows, output queue entries, counters) sit behind a clock gate, ``mrb_clock_gate``. Every clock gate's enable is forced on by its domain's synchronous reset, so gated flops reset too. The flops and clock buffers are one threshold flavour, RVT, the flavour of the clock gate that the wrapper names. Other cells are LVT and RVT, with SLVT kept to at most 32% of the cells.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are active low and asserted asynchronously. Each enters a reset synchronizer, ``mrb_reset_sync``, of two flops with an asynchronous clear, whose release is synchronized to the domain's clock. Two more flops without an asynchronous reset follow and retime the assertion as well. Every synchronous reset and every clock-gate enable of the domain comes from the last of them, so both change only on a clock edge and are timed as ordinary paths. With ``test_mode`` high the synchronizer is bypassed and the reset comes straight from the pin.

In the terms of *Nampa-MRB interface*, section Clocks and resets, the release runs as follows for the core (and alike for the management domain with edges M0 to M4):

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - ``rst_n`` is first sampled high, and the first synchronizer flop goes high
   * - E1
     - second synchronizer flop goes high
   * - E2
     - first retiming flop goes high
   * - E3
     - second retiming flop goes high, and the core leaves reset after this edge
   * - E4
     - credits are counted from this edge on, and ``in_ready`` is high in the following cycle

Assertion passes the two retiming flops, so the core is in reset within three edges of ``rst_n`` falling. A core reset alone empties the buffer, disables every group and clears the counters, while a management reset alone leaves traffic running. The interface gives what each port does meanwhile.

Test
----

All flops except those of the synchronizers (``mrb_sync`` and ``mrb_reset_sync``) are scanned, on 16 chains stitched by location. Chain 15 holds the ``mgmt_clk`` flops and chains 0 to 14 the ``clk`` flops, so no chain changes clock. At 13,000 flops a ``clk`` chain holds about 870. ASAP7's scan flop has no asynchronous reset, so every functional flop has a synchronous reset from its domain's reset synchronizer, and ``test_mode`` bypasses the synchronizers. The scan flop has only an inverted output, so a chain may invert its data between cells, and the scan shift simulation allows for it. Clock gates take ``scan_en`` on their test enable.

Timing budgets
--------------

The core clock is timed at SS (0.63 V, 100 C) for setup and at FF for hold, with 25 ps of setup and 8 ps of hold uncertainty and 5% OCV. The management clock has 150 ps of uncertainty. Port budgets count from the mean clock arrival at the registers, and the port registers must be clocked near that mean.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay
     - Left for the slice (period less delay and setup uncertainty)
   * - ingress inputs and ``in_ready``
     - ``clk``
     - 330 ps
     - 478 ps
   * - egress outputs
     - ``clk``
     - 450 ps
     - 358 ps
   * - credit returns
     - ``clk``
     - 420 ps
     - 388 ps
   * - register port
     - ``mgmt_clk``
     - 2.25 ns
     - 2.60 ns

The memories have only typical views, so a 10% derate applies to each memory instance on top of the 5% OCV, and figures that rest on these views are estimates. In the functional mode the timing exceptions are limited to the clock-domain crossings of the register port and the asynchronous reset inputs, each bounded by a maximum delay. The shift mode holds ``scan_en`` and ``test_mode`` by case analysis. Each exception has a written reason in the constraints, and the slack of every mode and corner is recorded in runs/.

An egress read must reach the output register at most five cycles after the port's registered request, without contention. The pipeline gives four:

.. list-table::
   :header-rows: 1

   * - Edge after the request
     - Registered
   * - 1 (end of E1)
     - address in both macros
   * - 2 (end of E2)
     - cell data in the bank read register, link entry at the engine
   * - 3 (end of E3)
     - data in the crossbar register
   * - 4 (end of E4)
     - cell in the output register

An ingress write to the same bank delays the grant by one cycle, which gives five. Another engine's read of the same bank, or in revision B a reclaim read or return ahead of it, delays it further, and the engine's queue absorbs that delay.

ECO provisions (revision B)
---------------------------

Revision A ships without the two changes and revision B with them. Floorplan, macros, pins, power grid and clock tree stay frozen, and each ECO may add or resize 400 cells and move 1,500.

- ECO a compares each bank's free count with eight and, while it is below, moves reclaim reads and free-list returns ahead of egress reads in that bank's arbiter.
- ECO b adds four flops in bits 7:4 of ``CONFIG``, a compare of the retained length that I2 already reads against the limit times 128, and the drop of the packet at its first cell, counted in ``DROP_COUNT``.

The four new flops join the configuration register's clock gate and the nearest scan chain. The placement near the ingress and near the bank channels keeps room for about 200 cells each. Each ECO is a patch of the RTL in eco/, a script on revision A's routed database, an equivalence proof against the patched RTL, and the variant ``revb`` with its own sign-off configuration.

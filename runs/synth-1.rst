Synthesis 1
===========

The first synthesis of the full RTL, at commit 5c92b20 with ``NUM_GROUPS`` at its default of 48. It was
run from a clean export of that commit with::

    make synth          # tools/synth.mk, constraints/func.sdc, slow corner
    make synth-timing   # OpenSTA at the slow corner, both modes

Synthesis reads the slow-corner Liberty in LVT, RVT and SLVT, keeps every flop in LVT, bars the
cells that have no scan twin, keeps the RTL's registers and clock gates, and took 73 s with 8 threads.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells, memories included
     - 83,353
   * - Flops
     - 18,654
   * - Clock gates (instantiated)
     - 747
   * - Inverters
     - 14,106
   * - Buffers
     - 55
   * - Other logic
     - 49,772
   * - Memories
     - 17
   * - LVT, RVT, SLVT share of standard cells
     - 27.6%, 68.6%, 3.8%
   * - Area of all cells
     - 25,646 um2, of which 13,438 um2 are the memories

The egress engines hold 10,424 of the flops (1,303 each: the pointer rows are 528, the output queue
402), reclaim 2,124, the ingress 1,718, the register block 1,184, the banks 1,184, the crossbar
1,024 and the allocator 927. The plan's estimate was 13,000 flops. Synthesis removed 270 register
bits of the text as constant or unread.

Size against the group count
----------------------------

The same commit was synthesized at three other group counts to show the slope. These trials are
not the design's netlist.

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - Cells
     - Flops
     - Standard-cell area (um2)
     - Setup slack, estimate (ps)
   * - 16
     - 48,827
     - 13,214
     - 7,573
     - +1
   * - 32
     - 66,214
     - 15,934
     - 9,878
     - +4
   * - 48
     - 83,353
     - 18,654
     - 12,208
     - +2
   * - 64
     - 100,369
     - 21,374
     - 14,525
     - +1

Each group costs about 1,080 cells, 170 flops and 145 um2. Placement adds hold cells (the plan
counts about 12,000 on the memory inputs), clock tree cells and repair buffers, and the management
clock's 150 ps hold uncertainty asks for hold delay on every path into its flops. With about 20,000
cells added after synthesis, 88,000 placed instances come at about 68,000 synthesized cells, that is
``NUM_GROUPS`` near 34. That figure is an estimate until the first placement counts the added cells.

Timing
------

The synthesis estimate, with wires and buffers of its own layout model, meets the 833 ps clock by
2 ps. Its four latest paths:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``g_port[3].u_egress.recent_group[2]``
     - ``g_port[3].u_egress.candidate_index[4]``
     - +1.7
   * - ``u_ingress.write_group[4]``
     - ``u_reclaim.fetch_open``
     - +2.8
   * - ``g_port[7].u_egress.recent_group[1]``
     - ``g_port[7].u_egress.candidate_index[1]``
     - +5.1
   * - ``u_ingress.head_cell[128]``
     - ``u_reclaim.nonempty[15]``
     - +5.2

The first and third are the egress engine's round-robin choice over 48 groups in one cycle, 20
cells deep, with the mask from the last group fanning out to 30 and 20 loads. The second and fourth
run from the ingress write stage into reclaim's per-group state (a decode of the write group over 48
groups, then the fetch decision or the non-empty flag). OpenSTA at the slow corner, with ideal
clocks and no wire parasitics, gives these paths 27 to 97 ps, led by reclaim's retained-length
update (a 48-way decode of ``u_ingress.write_group`` feeding a 12-bit count).

OpenSTA also reports the link memories' mask pins at -2,731 ps and the heads memory's write enable
and mask at -832 ps. Each is one unbuffered net: the half-word select reaches all 512 mask pins of
the eight link memories, and the heads memory's write enable its 65 pins. Synthesis leaves such
nets to layout, which buffers them, so these figures say nothing yet.

Checks
------

- The early sign-off run on this netlist, with the constraints of commit cd025e1, passed lock,
  exceptions, sdc and constrained (SIGNOFF PARTIAL, the best an early run gives). Its first two
  tries failed and led to that commit: the shift mode gave the functional ports budgets that the
  specification gives only in the functional mode, and then left them unbounded.
- With those constraints, check_setup in the functional mode is clean. In the shift mode it lists
  the 199 functional inputs and 1,115 functional outputs, which a maximum delay bounds instead of a
  budget, and 4,499 endpoints in the egress engines, banks and ingress behind clock gates whose
  test enable is held at 1, where OpenSTA passes no clock edge. Sign-off times those itself.
- The equivalence check in tools/ proved the netlist equal to the RTL in 30 s, with both clocks
  listed, ``scan_en`` held at 0, the scan outputs removed and both resets named. It was seen to fail
  (not equivalent, exit 1) on a copy with the inverter before ``eg0_valid`` replaced by a buffer. A
  copy with one XOR gate in deep logic replaced by XNOR was still undecided after 30 minutes and
  was stopped, so a fault far from the outputs may end as no answer (which fails) rather than as a
  difference.

Open points
-----------

- The reference holds x where the RTL reads 48-entry arrays with a 6-bit index (tails, bitmaps,
  successors, pointers) and a 3-place queue with a 2-bit index, so the equivalence check runs with
  x as don't-care there.
- Synthesis builds each reset synchronizer's test-mode bypass with a consensus term, to keep it
  free of glitches. With ``test_mode`` held at 0 the raw ``rst_n`` then still has a timing arc to
  the functional flops (bounded by the 833 ps maximum delay, and met by over 200 ps), which a
  structural reset-crossing search may count as the raw reset reaching functional logic.
- Hold is not timed at synthesis.

Synthesis 2
===========

Synthesis of commit 88b3b02, whose RTL (as of 71a9d0e) shortens the reclaim decision, retained-length,
lane-room and group-choice paths that synthesis 1 showed deepest, and feeds the allocator's ready
cells through a three-place queue. ``NUM_GROUPS`` is 48. The commands and settings are those of
synthesis 1 (``make synth``, ``make synth-timing``), on a clean export of the commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Synthesis 1
     - Synthesis 2
   * - Cells, memories included
     - 83,353
     - 83,467
   * - Flops
     - 18,654
     - 19,067
   * - Clock gates
     - 747
     - 750
   * - Standard-cell area (um2)
     - 12,208
     - 12,328
   * - SLVT share of standard cells
     - 3.8%
     - 3.4%
   * - Setup slack, synthesis estimate (ps)
     - +2
     - +5
   * - Worst register path, OpenSTA without wires (ps)
     - +27
     - +106

The latest paths by the synthesis estimate:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_regs.write_data[6]``
     - ``u_regs.static_error``
     - +4.8
   * - ``g_port[7].u_egress.credits[3]``
     - ``g_port[5].u_egress.credits[4]``
     - +11.0
   * - ``u_reclaim.return_pointer[9]``
     - ``u_allocator.g_bank[2].count[8]``
     - +11.7
   * - ``u_ingress.head_cell[133]``
     - ``u_reclaim.nonempty[34]``
     - +12.5

The first is the register block's check of a group write: each bit of the write data fans out to
about 50 loads and is compared with the bitmaps of all 48 groups in the cycle that decides
``reg_error``. The second is a loop through the banks in one cycle: one engine's credit count
decides whether it may read, the bank arbiters grant among all eight engines, and the grant updates
another engine's credit count. It crosses from the egress strip to the banks and back. The third is
a free-list return that updates its bank's free count through a ripple of full adders. The
fourth runs from the ingress write stage into reclaim's per-group non-empty flags.

OpenSTA with ideal clocks and no wire parasitics finds the worst register path at +106 ps
(``u_allocator.g_bank[*].list_count``), with the register counters and reclaim's retained lengths
next. The link memories' mask net (512 pins) and the heads memory's write enable (65 pins) are
still single unbuffered nets, at -2,710 and -754 ps before layout buffers them.

At the same commit, trial synthesis gave 66,405 cells and 16,203 flops at ``NUM_GROUPS`` 32
(slack 0 ps), and 75,310 cells and 17,635 flops at 40 (+2 ps).

Checks
------

- The early sign-off run on this netlist passed exceptions, sdc and constrained (SIGNOFF PARTIAL).
  It ran from an export of the commit, where lock had no locked folder to compare and was not
  applicable.
- check_setup in the functional mode is clean.
- The equivalence check in tools/ proved the netlist equal to the RTL in 46 s.
- Hold is not timed at synthesis. OpenSTA's ideal-clock hold check already shows that the
  management clock's 150 ps hold uncertainty needs about 157 ps of delay on every path into its
  flops, the register port's inputs included.

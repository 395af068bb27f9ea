Revision A, layout 1: the first whole sign-off
==============================================

The layout of commit 66dd967 (``NUM_GROUPS`` = 32, RTL of commit 30b8ca6, band in the west
third of the die) was built with ``make variant`` and signed off whole with
``signoff run signoff/mrb.toml -j 4``, in both modes and at SS, TT and FF. The run took 83
minutes and ended in SIGNOFF FAIL with 24 checks passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Placed cells (no fill, decap or tap), memories apart
     - 80,972, with 7,880 taps and 17 memories
   * - Die and core
     - 170.64 x 255.96 um and 168.48 x 253.80 um
   * - Setup slack, SS (both modes)
     - +25.9 ps
   * - Hold slack, FF (both modes)
     - +6.5 ps
   * - Router violations, opens, shorts
     - 0
   * - Power of the workload at TT
     - 146.4 mW
   * - Coverage, lines and branches
     - passed (99.8% and 98.7% in an earlier run of the same bench)
   * - Mutants
     - passed, survivors 27, 100 and 105

The checks that failed, from the run's report:

::

    FAIL  structure    fail unread_input: 23 unread inputs not listed under [[allow]] ...: reg_wdata[10] ...
    FAIL  electrical   fail slew/func/SS: 137 pins over; worst scan_enable_leaf_buffer_688/A 0.4516 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 5.27 % (at most 2.5), 36.9 mV at clkbuf_leaf_22_clk (20.196, 191.97)
                       fail drop/VSS: 4.2564 % (at most 2.5), 29.8 mV at clkbuf_leaf_22_clk (20.196, 191.7)
    FAIL  clocks       fail port_skew/func/SS/clk: 0.051237 ns (at most 0.04165), u_regs.u_access.acknowledge_level
                       fail slew/func/TT: 118.21 ps (at most 60), u_regs.u_access.u_request_sync.stage1; 170 of 16277 pins over
    ERROR faults       the command fails without the fault: ERROR DEF: build/pnr/place.def is missing or empty
    ERROR record       runs/signoff.csv has no row for mrb-reva

Causes and fixes
----------------

The unread inputs are the write-data bits above bit 8, which no register field uses; they are
now listed under ``[[allow]]`` with that reason. The faults failed because a project copy over
3 GB leaves out large built files; each fault now names the layouts it needs.

The scan enable tree had one branch buffer per chain, whose wire crossed the chain's whole region
and left 137 leaf inputs at up to 452 ps of slew. Commit 1d7c6a5 builds it in three levels, with a
branch for every eight leaves.

The drop lay under the reserved band, which was fed through M6 from the M7 straps on its east side
only: 36.9 mV at x = 20 um, against at most 11 mV east of the band in the flow's own map.
Commit 2e66292 starts the band one M7 strap pair in from the west edge, so that the band's M6 is
fed from both sides. The band keeps its width of a third of the die. Run reva-2 records the
result.

The clock pin slew at TT and the one port register outside the skew window are open. The slow
pins sit behind the register block's clock gates, which the tree builder leaves with long leaf
wires; the acknowledge register is a port register only through its crossing, and lies 51 ps
after the mean arrival.

Revision B, ECO trial 3: ECO a with the registered hold-off
===========================================================

Trial 3 is ``make revb-a`` on layout 3 of revision A with the second form of ECO a, in which a
flop per bank arbiter (``link_first``) holds egress reads off for a cycle after a link memory
request waited, while the bank's free count is below eight. The stage synthesizes the patched RTL
like revision A, gives the netlist the layout's scan cells and chains, takes it onto the routed
database with the layout tool's netlist update, places the new cells beside their neighbours and
outside the bank channels, sizes within the budget, routes the changed nets and fills. Slacks are
the layout tool's, on extracted parasitics, where revision A reads +21.7 ps and +12.9 ps the same
way.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO a
     - Limit
   * - Synthesis like revision A
     - 65,349 cells, 107 of 109 operators as before
     -
   * - Netlist update
     - 135 cells added, 7 removed, 348 nets with other pins
     -
   * - New registers
     - 8 (``g_bank[0..7].u_bank.u_arbiter.link_first``)
     -
   * - Setup slack with the new cells placed, at the global route
     - -124.7 ps, TNS -4.8 ns
     -
   * - Setup slack after one sizing round of 267 cells, at the global route
     - +12.8 ps
     -
   * - Cells added, resized, removed, moved (``scripts/eco_budget.py``)
     - 171, 142, 7, 43
     - 400 added or resized, 1,500 moved
   * - New cells in a bank channel
     - 0 of 171
     - 0
   * - Router violations, antenna nets
     - 0, 0
     - 0
   * - Setup and hold slack, routed and extracted
     - +21.7 ps, +12.8 ps
     - 0
   * - Proof of the routed netlist against revision A plus ECO a
     - equivalent, exit 0, 43 s
     - exit 0

Each new flop hangs on the clock leaf and the scan enable leaf of its arbiter's ``last[0]``
register, and follows it in the chain, after a check that the netlist gave both the same clock
source (port ``clk`` through the tree):

::

    register: g_bank\[0\].u_bank.u_arbiter.link_first$_SDFF_PP0_ on clock net clknet_leaf_291_clk and scan
    enable net scan_enable_leaf_348 of g_bank\[0\].u_bank.u_arbiter.last\[0\]$_SDFFE_PP0P_, clock from port clk

Chains 6 and 7 grew from 1,080 and 1,081 flops to 1,084 and 1,085, and ``build/revb/eco_a/chains.txt``
holds the order. The other fourteen chains are as in revision A.

Two attempts failed on the way. In the first, the stage's placement moved cells whose mean place
fell in a bank channel to the channel's end, where the soft blockage lies. That passed for ECO a,
but ECO b's 2,050 router violations lay at those ends (``runs/revb-4.rst``), so the channels now
reach 10 um past each memory end and are blocked while new cells are legalized. In the second,
the resized old cells were legalized with the channels blocked too, which pushed 94 of them out of
the channels and left -453.6 ps at the global route. New cells and resized cells are now legalized
apart, the resized ones where they stand.

The four-state shift simulation and the sign-off checks ran on revision B as a whole, after ECO b,
and are in ``runs/revb-4.rst``.

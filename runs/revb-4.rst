Revision B, ECO trial 4: ECO b with the compare in I2
=====================================================

Trial 4 is ``make revb`` with the second form of both patches: ECO a as in trial 3, then ECO b on
ECO a's routed result. ECO b adds ``CONFIG.LIMIT`` and compares, in I2, the staged group's retained
length, cut to six bits, with the limit. ECO a passed as in ``runs/revb-3.rst``. ECO b failed the
cell budget and the clock, so ``make revb`` stopped at its budget check. Its layout, netlist and
GDS were copied by hand into ``build/revb/`` for the checks below, which therefore judge a revision
B that is over the ECO budget.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO a
     - ECO b
     - Limit
   * - Synthesis like revision A
     - 65,349 cells
     - 66,010 cells, 107 of 110 operators as before
     -
   * - Netlist update
     - 135 added, 7 removed
     - 397 added, 81 removed
     -
   * - Setup slack with the new cells placed, at the global route
     - -124.7 ps
     - -1,127.7 ps, TNS -126.8 ns
     -
   * - Cells added, resized, removed, moved
     - 171, 142, 7, 43
     - 541, 26, 81, 3
     - 400 added or resized, 1,500 moved
   * - Budget check (``scripts/eco_budget.py``)
     - PASS
     - FAIL (567)
     -
   * - New cells in a bank channel
     - 0
     - 0
     - 0
   * - Router violations, antenna nets
     - 0, 0
     - 1 (V5 cut spacing), 0
     - 0
   * - Setup and hold slack, routed and extracted
     - +21.7 ps, +12.8 ps
     - -578.9 ps (TNS -82.0 ns), +12.9 ps
     - 0
   * - Proof against the patched RTL
     - equivalent, exit 0, 43 s
     - equivalent, exit 0, 34 s
     - exit 0
   * - Scan chains
     - 6 and 7 grow by 4 each
     - 2 grows by 4
     -

The four ``CONFIG.LIMIT`` flops hang on the clock leaf and the scan enable leaf of
``CONFIG.ENABLE`` and follow it in chain 2:

::

    register: u_regs.retention_limit\[0\]$_SDFFE_PP1P_ on clock net clknet_leaf_193_clk and scan enable net
    scan_enable_leaf_94 of u_regs.slice_enable$_SDFFE_PP1P_, clock from port clk

Cause
-----

ECO b's logic alone takes 364 cells and its four flops, before any repair: a 48-to-1 multiplexer of
the six-bit lengths, driven by ``stage_group``, with the compare behind it. Slew repair then buffered
its long nets with 107 cells (the lengths lie in flops spread over 120 um of the west side), and
hold repair added 37, which leaves 567 cells. The compare also lies on the allocation path:

::

    u_ingress.stage_group[3] -> length multiplexer -> compare -> limit_drop -> fire, alloc_take (fanout 45)
      -> u_allocator.ready_count[1]                                                          -578.9 ps

In revision A ``fire`` depended on early signals only, so this path had no multiplexer in it. No
sizing within the budget reaches 580 ps, and every sizing round was taken back as over budget.
The fix lies in the RTL: ECO b needs a form whose I2 decision comes from a register, for example
a flag per group kept with the lengths and a one-bit multiplexer in I2, and whose cell count leaves
room for repair. ``make revb-b`` rebuilds the stage from a new ``eco/eco_b.patch``.

Checks of revision B
--------------------

The shift simulation on revision B's netlist (``make check-shift`` on
``build/revb/eco_b/final.def``) passed, with chains 2, 6 and 7 at 1,084, 1,084 and 1,085 flops:

::

    shift: scan_en = 1, test_mode = 1, both clocks at 100 MHz, 1285 shift cycles
    shift: chain 2 compared 202 bits, 0 wrong
    shift: PASS (16 chains shifted the pattern intact)
    PASS  coverage               16281 flops on chains; 8 synchronizer flops (0 on chains); 0 other flops off every chain

``scripts/eco_frozen.py`` found revision B's 17 memories and both supply nets as in revision A.

Sign-off ran on the same copy, ``signoff run signoff/mrb.toml -D variant=revb --only
frozen,equiv,routing,slack -j 2`` (about 53 minutes, beside other work on the machine):

::

    PASS  frozen       6 of 6 items passed, 454 s
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 863 s
    FAIL  slack        40 of 42 items passed, 1977 s
            fail setup/func/SS: -0.53566 ns (at least 0), u_ingress.stage_group[3]$_SDFF_PP0_/QN to
            u_allocator.ready_count[1]$_SDFF_PP0_/D; 513 of 35431 endpoints miss, by 66.91 ns in all
            fail setup/func/TT: -0.13274 ns (at least 0), ...; 93 of 35431 endpoints miss, by 4.761 ns in all
    FAIL  routing      5 of 6 items passed, 3186 s
            fail rules/Lef58CutSpacingTable/V5: 1 in .../routing/violations.txt: net13923 at 27.396 81.680 um
    figures: wire_length_um=1.0595e+06 period_ns=0.833 setup_slack_ns=-0.53566 hold_slack_ns=0.012379

Hold at the fast corner is +12.4 ps in both modes (revision A: +12.3 ps), and the shift mode's
setup is +6.3 ns. The routing fault is the one violation that the router left, a V5 cut over
bank 4's link memory on an old net. The frozen check needed the ``except`` list of
``signoff/revb.toml`` for the twelve new flops on the clock tree's leaves. Not run here: the rest
of the sign-off, the bench on revision B's RTL and netlist, antennas beyond the router's own check,
DRC and LVS of the GDS, the power grid and IR drop.

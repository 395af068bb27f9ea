Revision A, layout 3: memory clock buffers and the scan enable tree after the clock tree
======================================================================================

Layout 3 is the flow of commit 1b820b2 on the frozen RTL and netlist. It was built from a clean
checkout of commit 86d2e3e with ``make signoff SIGNOFF_FLAGS=--record``, which ran the whole
sign-off in both modes at SS, TT and FF (run reva-3, 75 minutes with ``-j 4``) and then the
project's checks. The run ended in SIGNOFF FAIL with 27 checks passed and one failed, the
faults check, whose fault ``clock_tree_dropped`` found no placed DEF in the clean build. Commit
f2d919e makes ``make variant`` build the placed and clock tree DEFs, and
``signoff run signoff/mrb.toml --only faults`` on the same build then passed (run reva-3f).
``runs/signoff.csv`` holds the figures that run reva-3 recorded.

.. list-table::
   :header-rows: 1

   * - Item
     - Layout 2 (reva-2)
     - Layout 3 (reva-3)
   * - Register clock pin slew at TT, worst
     - 147 ps, 223 pins over 60 ps
     - 32.7 ps, none over
   * - Pins over the slew limit at SS
     - 1 (332 ps)
     - 0
   * - Setup slack, SS (both modes)
     - not run (layout 1: +25.9 ps)
     - +27.9 ps
   * - Hold slack, FF (both modes)
     - not run (layout 1: +6.5 ps)
     - +12.3 ps
   * - Clock skew and port register skew (func, SS)
     - not run
     - 44.2 ps and 21.7 ps
   * - Static drop, worst rail
     - 2.29%
     - 2.29% (16.0 mV)
   * - Placed cells, memories apart
     - not run (layout 1: 80,972)
     - 81,601, with 17 memories
   * - Cell area and utilization of the core
     - not run
     - 12,522 um2, 61.9% with the memories
   * - Wire length and router violations
     - 0 violations
     - 1.015 m, 0 violations
   * - Workload power at TT
     - not run (layout 1: 146.4 mW)
     - 146.8 mW, of which 124.0 mW in the memories (estimate)
   * - Coverage, lines and branches
     - not run
     - 99.8% and 98.7%
   * - Mutants, all and control
     - not run
     - 96.7% and 90.0%, survivors 27, 100 and 105

The whole run's report, shortened:

::

    PASS  equiv        6 of 6 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  electrical   13 of 13 items passed, 1048 s
    PASS  slack        42 of 42 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 2878 s
    PASS  clocks       16 of 16 items passed, 3132 s
    PASS  gatesim      24 of 24 items passed, 3532 s
    PASS  drc          3 of 3 items passed, 4331 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4461 s
    ERROR faults       6 of 7 items passed, 402 s
            error clock_tree_dropped: the fault's build failed, which is no catch ...:
            fault: build/pnr/place.def is missing
    SIGNOFF FAIL mrb-reva (not signed off): 27 passed; failed: faults; not applicable: lock,
            frozen, antenna, rebuilt, levels, record

``make checks`` after it: ``checks: PASS`` (floorplan, scan chains, scan shift, reset state of
the RTL and of the routed netlist, SLVT share 4.14%, port clocks).

Causes and fixes
----------------

The clock pin slew of layout 2 sat at the leaves that the memories had been hung on. Each memory
clock pin loads 25 fF, as much as fifty flops, and the cell memories' pins lay 28 to 56 um from
the nearest register leaf buffer, so those leaves reached 150 ps at TT in the flow's own estimate.
Each memory clock pin now gets a buffer of its own, the master of the nearest register leaf,
hung on that leaf's parent net and placed outside the memory's pin edge. One buffer for both
pins of a link memory still left 80 ps in a trial, so every pin has its own. The memories keep
the latency of the flops around them, and hold repair at the clock tree stage inserted 3,346
buffers instead of 3,755.

The slew pin of layout 2 was a repair buffer on a scan enable leaf 125 um tall. Trials showed two
further causes. The clock tree builder moves each clock gate next to its registers, up to 190 um
from where the enable tree had been built, and with ``scan_en`` held by case analysis the repair
steps see no slew on the tree, so they downsized and rebuffered its leaves freely. The clock
gates' enable leaves are now built after the tree, every leaf ends after 24 loads or 40 um, and
the tree's buffers and nets are kept from repair. A last repair after global routing runs with
``scan_en`` released from case analysis, which buffers the root net that runs from the pin to
every chain's trunk (505 ps in a trial without it), and also catches a hold buffer that hold
repair had put in front of fifteen mask pins of a link memory (576 ps at SS in a trial).

Second whole run
----------------

The same build, with the configuration of commit a4b25c7 and the placed and clock tree DEFs made
by ``make variant``, was signed off whole again with ``make signoff SIGNOFF_FLAGS=--record``
(run reva-3b, 95 minutes). It recorded the same figures into ``runs/signoff.csv``.

::

    PASS  drc          3 of 3 items passed, 5262 s
    PASS  mutants      2 of 2 items passed, 5356 s
    PASS  faults       7 of 7 items passed, 718 s
    SIGNOFF PASS mrb-reva: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Not checked by this record: the revision B layout, which the ECO flow does not yet make (run
revb-1).

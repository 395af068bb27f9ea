Revision A, run reva-4: the whole sign-off under the final limits
================================================================

Run reva-4 is ``make signoff-reva SIGNOFF_FLAGS=--record`` from a clean checkout of commit
2560d58, with an empty build folder. It rebuilt revision A from the RTL (synthesis, floorplan,
placement, clock tree, routing and GDS, with the flow of layout 3) and ran the whole sign-off in
both modes at SS, TT and FF, then the project's checks, the equivalence proof of the routed
netlist and the hand-off views with their check. The configuration includes the locked limits
with the die area goal of the frozen outline (43,676 to 43,678 um2). The rebuilt DEF is byte for
byte the DEF of layout 3.

The run ended in SIGNOFF PASS with 28 checks passed. The lock check was not applicable in the
clean checkout, which has no copy of the locked files beside it; ``signoff run signoff/mrb.toml
--only lock`` in the project's own checkout passed at commit 6189b97. ``runs/signoff.csv`` holds the
figures that this run recorded, which equal those of run reva-3b.

.. list-table::
   :header-rows: 1

   * - Item
     - Run reva-3b
     - Run reva-4
   * - Setup slack, SS, both modes
     - +27.9 ps
     - +27.9 ps
   * - Hold slack, FF, both modes
     - +12.3 ps
     - +12.3 ps
   * - Die area (goal 43,676 to 43,678 um2)
     - 43,677 um2 (no goal)
     - 43,677 um2, goal met
   * - Coverage, lines and branches
     - 99.8% and 98.7%
     - 100.0% and 99.1%
   * - Mutants, all and control
     - 96.7% and 90.0%, survivors 27, 100 and 105
     - 100% and 100%, none surviving
   * - Bench runs
     - 12
     - 12, with the tests ``arbiter``, ``freelist`` and ``limit`` added to existing runs
   * - Faults of the project's checks
     - 7 of 7 caught
     - 7 of 7 caught

The three mutants that survived run reva-3 are caught by runs whose tests were added for them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 27
     - the allocator's bank parity flag never set by a refill that reads a bad link entry
     - ``test=parity,freelist +link_fault_edge=17000``: the link memory model flips the parity bit of every entry at that edge, and every bank's next pop must raise ``BANK_PARITY``. Without a memory fault no refill can read a bad entry, since every push writes a good one and an entry spoiled through ``DIAG`` parks its group.
   * - 100
     - bank 6's round-robin pointer reset to engine 1 instead of engine 0
     - ``test=registers,arbiter``: the first two reads that meet in bank 6 after a reset must grant engine 1 first, as *Nampa-MRB interface*, section Egress ports, now states.
   * - 105
     - bank 1's round-robin pointer not moved on a grant to engine 6
     - ``test=registers,arbiter``: after engine 6 reads alone in bank 1, engine 7 must go first when both meet.

Each kill was also seen by hand before the run, with the mutation applied to a scratch copy of the
RTL and the killing run failing in the simulator.

Worst paths
-----------

The worst setup paths at SS in the functional mode, by start and end unit:

::

    +27.9  registers  counter 4, count[0]            -> count[31]
    +29.4  registers  counter 12, count[0]           -> count[31]
    +34.0  egress 1   recent_valid                   -> candidate_select[16]
    +37.4  egress 6   current_group[3]               -> candidate_select[20]
    +40.7  registers  counter 9, count[0]            -> count[31]
    +41.0  registers  counter 1, count[1]            -> count[31]
    +43.8  ingress    in_valid (port)                -> head register clock gate enable
    +44.6  egress 0   current_group[1]               -> candidate_select[25]

The statistics counters of the register block lead: a 32-bit increment whose carry passes 30
small cells with short wires, so logic depth alone limits them. The egress engines' group choice
comes next, a round-robin search over 32 groups of about 24 cells, one of whose nets has a slew near
100 ps. The ingress port path is bound by the port budget of 330 ps and the
clock gate's enable setup. To gain margin, the counters would next be split into two halves with
a registered carry, or built with a faster incrementer; the group choice would be split into
two searches over 16 groups, and its select net buffered.

The worst hold paths at FF, all in the functional mode and the shift mode alike:

::

    +12.3  ingress    stage_data[17]      -> head_cell[47]/SI         scan chain
    +12.4  egress 6   queue entry[120]    -> queue entry[101]/SI      scan chain
    +12.6  egress 4   out_data[82]        -> queue entry[91]/SI       scan chain
    +12.9  ingress    write_data[25]      -> cell memory 0, wd_in[25]
    +13.0  allocator  bank 6 count[3]     -> count[6]/SI              scan chain
    +13.3  egress 7   out_data[69]        -> out_data[94]/SI          scan chain

Flop-to-flop scan links and one memory data input set the hold margin. Each sits at the hold
repair's aim of 15 ps, less what the sign-off extraction adds, and the memory input also carries
the memory's typical-only hold time with the 10% derate. A larger margin would come from a
higher hold repair aim, at the cost of more hold cells.

The whole run's report, shortened:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 81 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  crossings    8 of 8 items passed, 448 s
    PASS  lvs          7 of 7 items passed, 503 s
    PASS  equiv        6 of 6 items passed, 1548 s
    PASS  rtl          6 of 6 items passed, 1689 s
    PASS  bench        16 of 16 items passed, 1690 s
    PASS  parasitics   3 of 3 items passed, 1978 s
    PASS  electrical   13 of 13 items passed, 1978 s
    PASS  slack        42 of 42 items passed, 1984 s
    PASS  corners      11 of 11 items passed, 1985 s
    PASS  coverage     3 of 3 items passed, 2321 s
    PASS  routing      6 of 6 items passed, 2892 s
    PASS  power        4 of 4 items passed, 2962 s
    PASS  macros       15 of 15 items passed, 3418 s
    PASS  exceptions   3 of 3 items passed, 3796 s
    PASS  clocks       16 of 16 items passed, 3798 s
    PASS  sdc          21 of 21 items passed, 3802 s
    PASS  constrained  19 of 19 items passed, 3806 s
    PASS  ir           2 of 2 items passed, 4000 s
    PASS  gatesim      24 of 24 items passed, 4106 s
    PASS  drc          3 of 3 items passed, 5328 s
    PASS  mutants      2 of 2 items passed, 5332 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 740 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrb-reva: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

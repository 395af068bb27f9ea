Project checks
==============

These runs cover the targets that the sign-off command does not measure: the floorplan and pin
plan, the scan chains and a shift through them, the reset state of the control outputs, the
SLVT share and the clock insertion delay at the port registers. Each is a make target in
``tools/checks.mk`` and writes its log under ``build/checks/``. ``make checks`` runs them all.

Inputs
------

The layout files change while the flow is being tuned, so each run used copies under
``build/checks/inputs/``.

.. list-table::
   :header-rows: 1

   * - Name
     - File
     - Made
   * - netlist
     - ``build/synth/mrb.v``, 83,450 cells
     - synthesis in the working tree at about 06:12
   * - routed
     - ``build/checks/inputs/route_0643.def``, written from ``build/pnr/route.odb``
     - layout flow, detailed routing of 06:43
   * - RTL
     - sources of commit a471e6e
     - exported to ``build/checks/head/``

Results
-------

``make checks CHECK_FINAL_DEF=build/checks/inputs/route_0643.def
CHECK_SCAN_DEF=build/checks/inputs/route_0643.def`` ended with ``checks: PASS`` in 11 minutes 47
seconds. The reset-state runs of that call read the working tree; the same check on the
exported RTL of commit a471e6e also passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``check-floorplan``
     - routed, netlist
     - PASS, 19 items. Utilization 55.88% (target 56 +/- 1), die 178.848 x 268.380 um
       (height/width 1.5006), 17 memories inside the core with the planned orientation, eight
       bank channels of 8.02 um with soft blockages, 1,350 pins on their edges in port order,
       M2 to M7 in the settings, and an M7-free band from x 0 to 59.701 um against a third of
       the die of 59.616 um, with 57,149 M7 signal shapes outside it
   * - ``check-scan``
     - routed
     - PASS, 6 items. 16 chains, 0 to 14 of 1,266 or 1,267 ``clk`` flops and 15 of 61
       ``mgmt_clk`` flops, 19,059 scan flops, 8 synchronizer flops off the chains, scan_en
       through at most 25 repeaters, 750 clock gates with scan_en on their test enable
   * - ``check-shift``
     - routed
     - PASS. Every chain shifted about 200 bits past its length intact. The memory models
       flagged one read and write collision while shifting, which the run counts and ignores
   * - ``check-xprop``
     - RTL
     - PASS. No unknown control output after both resets from an unknown start, and four
       random two-state starts give the same control outputs cycle by cycle
   * - ``check-xprop-netlist``
     - netlist
     - PASS. No unknown control output, and the same control outputs as the RTL
   * - ``check-slvt``
     - routed
     - PASS. 11.61% SLVT of 105,373 logic cells (limit 32%)
   * - ``check-ports``
     - routed, SS and FF
     - PASS, 8 items at each corner. Figures below

The clock arrival at the port registers is the late arrival with the constraints' derates, and
the wires are estimated from the placement, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Registers
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF min / mean / max (ps)
     - FF skew (ps)
   * - ingress inputs
     - clk
     - 289
     - 282.3 / 427.2 / 451.8
     - 169.6
     - 203.4 / 293.1 / 316.5
     - 113.0
   * - ``in_ready``
     - clk
     - 1
     - 413.5
     - 0
     - 283.9
     - 0
   * - credit inputs
     - clk
     - 8
     - 402.6 / 406.5 / 416.7
     - 14.1
     - 268.3 / 273.5 / 289.6
     - 21.4
   * - egress outputs
     - clk
     - 1,080
     - 402.2 / 433.3 / 480.2
     - 78.0
     - 268.0 / 297.6 / 340.3
     - 72.3
   * - register inputs
     - mgmt_clk
     - 24
     - 93.8 / 156.8 / 160.1
     - 66.3
     - 54.2 / 88.7 / 90.7
     - 36.5
   * - register outputs
     - mgmt_clk
     - 34
     - 155.1 / 156.8 / 157.7
     - 2.6
     - 84.5 / 86.4 / 88.6
     - 4.0

The ingress input registers spread over 170 ps at SS, and the egress output registers over
78 ps. Both exceed the bound that sign-off sets on ASAP7 around the mean arrival at the port
registers (5% of the period, or 30 ps), so the clock tree must balance them more tightly. The 23 ports of
``reg_wdata[31:9]`` reach no register, because no register holds those bits.

Deliberate faults
-----------------

Each check was seen to fail once on a damaged input. The layout faults were run by hand on
copies under ``build/checks/faults/``. The RTL patches were applied to an export of commit
a471e6e under ``build/checks/fault_*``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Target and input
     - Seen
   * - ``tests/faults/flip_cell_memory.tcl``: bank 0's cell memory mirrored back
     - ``check-floorplan``, floorplan DEF of 05:20
     - ``FAIL orientation``: the memory's pins face west
   * - ``tests/faults/cut_scan_input.tcl``: one scan input removed
     - ``check-scan``, placement of 05:39
     - ``FAIL chains``: chain 15 ends after 33 flops, 28 flops off every chain
   * - ``tests/faults/float_scan_enable.tcl``: one scan enable left floating
     - ``check-shift``, placement of 05:39
     - ``shift: FAIL``: chain 5 gave 117 wrong bits of 201
   * - ``tests/faults/enable_without_reset.patch``: ``CONFIG.ENABLE`` without reset
     - ``check-xprop``
     - ``xprop: FAIL``: ``in_ready`` unknown after reset
   * - ``tests/faults/output_gate_without_reset.patch``: egress output gate enable without reset
     - ``check-xprop``
     - The four-state run passes, and each of four random starts differs from it:
       ``xprop: FAIL (a control output depends on the start state)``
   * - ``tests/faults/slvt_everywhere.tcl``: every logic cell in SLVT
     - ``check-slvt``, placement of 05:39
     - ``FAIL slvt_share``: 100.00%
   * - ``tests/faults/drop_clock_tree.tcl``: the layout after clock tree synthesis replaced by
       the placed one
     - ``check-ports``, clock tree of 06:30
     - ``FAIL tree_clk`` and ``FAIL tree_mgmt_clk``: the clock pins drive 4,336 and 12
       registers and gates directly

Findings
--------

The four-state run alone does not catch a register whose clock gate the reset never opens. The
gate's enable is unknown in the first cycles from power-up, and the simulator takes the unknown
gated clock as an edge, so the register reads its reset value. The random two-state starts were
added for this case. The design's own assertions fire in those first cycles, before their
disable condition is known, so the reset-state bench holds them off until both resets have
been low for eight management cycles.

The reset-state check watches the slice with idle inputs. A register without a reset whose
value is cleared by idle traffic, such as the ingress skid flag, or which is read only under
traffic, such as the egress pacing counter, shows no unknown output there; two such patches
passed and were not kept as faults.

Not run
-------

The routed layout of ``make gds`` (``build/pnr/final.def``) did not exist yet. The floorplan
check on it reads every routed wire and took about two minutes on the routed layout above.

Revision B, ECO trial 2: the layout tool's netlist update, with the first form of ECO a
=====================================================================================

Trial 2 replaced the random-simulation patcher of trial 1 with the layout tool's own netlist
update, on layout 3 of revision A and the first form of ``eco/eco_a.patch``, in which the arbiter
held off egress reads combinationally (``free_low && link_any``). It was run by hand in steps,
before the make targets of ``tools/eco_flow.mk`` existed, and it decided three things: how the
new netlist must be prepared, that the tool's own repair breaks the budget, and that this form of
ECO a cannot meet the clock. Slacks below are the slow corner's setup and the fast corner's hold,
timed in the layout tool on extracted parasitics, where revision A's layout 3 reads +21.7 ps and
+12.9 ps (sign-off: +27.9 ps and +12.3 ps).

Synthesis
---------

Revision A's synthesis, run again with its choices written, gave a netlist equal to revision A's
byte for byte (``cmp``). The patched RTL built like it kept 106 of 109 operators as before
(65,735 cells against 64,870).

Netlist update
--------------

Given the synthesized netlist as it stands, the update took the layout back to it:

::

    [INFO ECO-0020] Of 37743 inputs of registers, blocks and output ports 16 get another signal.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 0 go, 16269 change their kind, ...
    [INFO ECO-0023] Of 198278 cells 19401 go and 16383 come; ...

Every scan flop became a plain flop again, ``scan_out`` was tied low, and 3,097 buffers went:
2,261 hold buffers of the chains, 804 of the scan enable tree and the 32 at the scan ports. The
clock tree and the clock gates stayed, since their signals equal those of the netlist. The fix is
``flow/eco_scan_netlist.tcl``, which gives the synthesized netlist the layout's scan cells, scan
enable and chains (traced from the layout by ``flow/eco_chains.tcl``, and equal to the chains that
the flow recorded). With that netlist the update touched only the change:

::

    [INFO ECO-0020] Of 70281 inputs of registers, blocks and output ports 0 get another signal. 72 gates of
    the new netlist come, 0 signals are mended by a few gates, 64 inputs of gates move. The solver proved
    8405 nets equal and gave up on 0.
    [INFO ECO-0023] Of 198278 cells 5 go and 98 come; 64 pins of cells that stay change nets; 263 nets have other pins.

Placement, repair and routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Way
     - Added, removed, resized, moved
     - Setup slack
     - Router violations
   * - Update of the layout with its own repair
     - 1,470, 391, 2,475, 1,675
     - -13.7 ps at the global route (start +1.7 ps)
     - not routed
   * - Update, then the tool's placement and routing of the changed cells and nets
     - 98, 5, 0, 5
     - -425.6 ps
     - 0
   * - Update, own placement beside the neighbours, no repair
     - 127, 5, 16, 0
     - -409.5 ps (hold +12.9 ps)
     - 0
   * - As above, sizing and buffering with the old cells free
     - 1,148, 5, 3,576, 877
     - -183.5 ps at the global route
     - not routed
   * - As above, buffering and sizing of the new cells alone
     - 1,109, 5, 0, 5
     - -257.6 ps at the global route
     - not routed

The failing paths run through the new hold-off. Two of them, at the global route:

::

    u_allocator.g_bank[4].list_count[0] -> free_low compare -> arbiter grant -> g_bank[4] cell memory addr_in[4]   -473.7 ps
    u_reclaim.g_lane[0].front[2] -> fetch request -> link_any -> egress grant -> g_port[5].u_egress.credits[4]    -257.6 ps

In revision A the egress grant waited for nothing, and the link memory requests waited for it.
This form of ECO a put the allocator's count compare, a wire across the middle band and reclaim's
late fetch request in front of the egress grant, and about 1,000 endpoints failed. No sizing
within 400 cells reaches them, so the RTL was changed: the second form of ``eco/eco_a.patch`` holds
egress reads off with a flop (``link_first``) set by a link memory request that waited in the
cycle before, while the bank's free count is below eight. Trial 3 (``runs/revb-3.rst``) is that form.

The update with its own repair re-optimized the whole layout, so the stages call the update of
the netlist alone and repair in steps that a trial takes back where they pass the budget
(``tools/eco_repair.tcl``).

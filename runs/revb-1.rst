Revision B, ECO trial 1: patch by random simulation
===================================================

The first trial of the ECO flow (``make revb``, the draft of commit 0ef53a2, run before it was
committed on layout 3 of revision A) synthesized the patched RTL, wrote a functional patch of
revision A's routed netlist with ``scripts/eco_patch.py``, applied it with ``flow/eco.tcl`` and
routed the result. It failed on every count that matters, and revision B has no layout yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Synthesis of the patched RTL
     - 65,714 cells, 16,281 registers, 0 ps by the synthesis estimate
     - (revision A: 64,870 cells)
   * - Endpoints that differ, new registers
     - 471, and 4 (``retention_limit[3:0]``)
     -
   * - Cells added by the patch, both ECOs
     - 1,907 (982 for ECO a alone)
     - 400 for each ECO
   * - Cells added after repair, removed, moved
     - 3,263, 434, 107
     - 1,500 moved for each ECO
   * - Endpoints that differ on a fresh random draw
     - 85 (ECO a alone: 133)
     - 0
   * - Proof against the patched RTL
     - undecided twice (budget of 3,000 s)
     - proved
   * - Setup slack at the global route's estimate, hold slack
     - -339.6 ps and +13.4 ps
     - 0
   * - Router violations after two detailed routes
     - 8,656
     - 0

Causes
------

The patcher gives every net a signature from random values on the registers and inputs, and
reuses a revision A net wherever the patched netlist has a net of the same signature. ECO a
changes behaviour only while a bank's free count is below eight and a link request is pending,
which random values rarely reach, so every draw sees a different set of changed endpoints and a
patch built from one draw fails another. Its cut search also settles downstream of the real
change, one cut for every bank and port, where ECO a needs one gate on each egress grant. Two
reads past the end of an array (``mrb_egress.sv`` line 465, ``mrb_allocator.sv`` line 336) are
filled differently by each synthesis and add endpoints with no ECO behind them.

ECO b as patched compares every group's retained length in I1, about 450 cells on a path of 17
levels, and its cells crowded the bank channels, where most router violations lie.

Next steps: a patch checked by proof rather than by random values, with ECO a made as one gate
on each egress grant; a cheaper ECO b, for example one compare on the matched group's length
after the match; and placement of the new cells outside the bank channels.

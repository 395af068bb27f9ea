Revision A, layout 2: band fed from both sides
==============================================

The layout of commit a28f936 (the RTL and netlist of layout 1) moves the reserved M7 band one M7
strap pair in from the west edge and rebuilds the scan enable tree in three levels, with the clock
gates grouped in 20 um columns. It was built with the flow's stages (``make pnr-finish``) and
checked with ``signoff run signoff/mrb.toml --only power,ir,electrical,clocks,structure,routing,faults``
(run reva-2). The layout of commit 2e66292, with the band moved and the first three-level tree,
was checked with ``--only power,ir,electrical,slack,routing`` (run revx).

.. list-table::
   :header-rows: 1

   * - Item
     - Layout 1 (reva-1)
     - revx
     - Layout 2 (reva-2)
   * - M7-free band
     - x 0 to 56.9 um
     - x 4.9 to 61.7 um
     - x 4.8 to 61.8 um
   * - Static drop, worst rail
     - 5.27% (36.9 mV)
     - 2.29% (16.1 mV)
     - 2.29% (VDD), 2.16% (VSS)
   * - Clock pin slew at TT over 60 ps
     - 170 pins, worst 118 ps
     - not run
     - 223 pins, worst 147 ps
   * - Port registers outside the skew window
     - 1 (51 ps against 41.65 ps)
     - not run
     - 0
   * - Pins over the slew limit
     - 137
     - 46
     - 1 (332 ps against 320 ps)
   * - Setup and hold slack
     - +25.9 and +6.5 ps
     - +34.3 and +8.1 ps
     - not run
   * - Router violations
     - 0
     - 0
     - 0

Fed from M7 straps on both sides, the band's worst drop fell from 36.9 mV to 16.1 mV. In revx the
worst slews were a hold buffer on the scan enable tree and the test enables of clock gates in
reclaim, whose leaf wires ran the whole height of the die because the gates were sorted by x
alone. Grouping them in columns left one pin over the limit in layout 2.

The placement of layout 1, before the tree, had its worst register path in the reclaim fetch lane
that feeds the allocator's list count (report of ``make place``, slow corner, ideal clocks, 25 ps
uncertainty and the 5% derates):

::

    Startpoint: u_reclaim.g_lane[0].front[0]$_SDFFE_PP0P_
    Endpoint: u_allocator.g_bank[4].list_count[8]$_SDFF_PP0_
      92.6   92.6 ^ u_reclaim.g_lane[0].front[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      ...    (21 cells)
      26.5  743.6 ^ _113218_/Y (AO33x2_ASAP7_75t_SL)
           779.0   data required time
           35.3    slack (MET)
    report: 75194 placed instances after hold repair
    worst slack max 13.5

Not run on layout 2: the bench, gate-level simulation, equivalence, the RTL check, crossings,
timing slack, DRC and LVS. Layout 1's whole run passed those on the same netlist.

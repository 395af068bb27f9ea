Placement 3 and 4: repair after legalization
============================================

Runs 3 and 4 placed the same netlist as runs 1 and 2 with the band in the west third. Run 3 also
grew each fenced engine over its logic: a logic cell joins an engine when every register or
clock gate on its nets of up to 16 pins is that engine's, over eight passes (28,000 cells joined).
The flow scripts were working copies that preceded commit b44f117.

Run 3 repaired setup after buffering, before legalization, and reached -61.7 ps there. The
legalized design timed -133.2 ps: legalization moved cells 0.4 um on average and up to 43.8 um,
and the worst paths, engine 7's round-robin choice, lost 70 ps. Run 4 moved the setup repair
behind legalization, with a second legalization after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Overflow (tracks)
     - Placed instances
     - After hold repair
   * - 3
     - before legalization
     - -133.2
     - -2,749
     - 42,254
     - 102,116
     - 102,652
   * - 4
     - after legalization
     - +41.6
     - 0
     - 43,338
     - 101,637
     - 102,506

Hold repair at the fast corner with a 15 ps margin (ideal clocks, before the tree) added 869 cells
in run 4. Global routing still overflowed by 43,000 tracks with 21% of the die over capacity. The
congestion map put nearly all vertical overflow on the edges of the two east strips (y 180 to 190
and 90 to 96 um, x 108 to 178 um). Counting the nets that cross the north-east strip's lower edge
gave 2,415, of which 1,380 join the pointer rows of engines 0 and 1 to logic outside the strip.
That is the cost of fencing four engines into the strips: each engine talks to every bank, the
crossbar, the committed tails and reclaim, and all of it crosses a 43 um edge.

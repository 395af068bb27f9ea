Placement 5: no engine fences
=============================

Run 5 repeated run 4 (west band, setup repair after legalization) without the fences that held
egress engines 0, 1, 6 and 7 in the east strips, from the same floorplan database. It ran in a
scratch work folder with the flow's placement hook left out on the command line; the flow scripts
were working copies that preceded commit b44f117.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine fences
     - Setup WNS, slow (ps)
     - Overflow (tracks)
     - Die over 100%
     - Routing use
     - Placed instances
     - After hold repair
   * - 4
     - yes
     - +41.6
     - 43,338
     - 21%
     - 58.6%
     - 101,637
     - 102,506
   * - 5
     - no
     - +25.7
     - 505
     - 1.9%
     - 42.4%
     - 95,131
     - 95,927

Without fences the placer spread every engine over the east part of the die (median x of each
engine's registers 134 to 156 um, each over about 190 um of height), filled the east strips at the
target density, and kept the middle band at it too, so the overfull middle band that the fences
were meant to prevent did not appear. Global routing went from 43,000 tracks of overflow to 505,
the tightest spot 108% in the channel of bank 4, and 6,500 fewer repair buffers were needed.

The flow therefore places the engines without fences. This departs from the plan's fix for the
middle band's density (design review R13), which the layout does not need; the plan should say
so. The slack fell by 16 ps against run 4, and the worst paths are again the engines' round-robin
choice over 48 groups, 20 cells deep.

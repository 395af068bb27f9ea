Drop and band 12 and 13: the middle third tried again
=====================================================

The flow's final report of run 11 analyses the static drop on the routed grid (its own power,
about 200 mW at the slow corner with the default switching activity, the memories by their
Liberty at 87 mW against the specification's 37.5 mW, fed on the M7 straps). It gave a worst drop
of 37.0 mV on VDD (5.9% of 0.63 V) and 27.8 mV on VSS, averages of 7.9 and 5.3 mV. The worst
drops lie under the band, from about 20 mV at its east edge to 37 mV near the die's west edge;
east of the band no bin exceeds 11 mV. Fed from one side only, the band's cells need more M6
than the two added straps in every 5.4 um give. The sign-off drop analysis, with the workload's
activity and the specification's memory power, has not been run.

Because a band in the middle third is fed from both sides, the middle third was tried again
without engine fences (runs 1 and 2 had fences), in a scratch folder from the same netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Wide M6 straps per 5.4 um in the band
     - Global-route overflow (tracks)
     - Detailed route
   * - 11
     - west third
     - 2
     - 2,576 over the adjusted capacity, none over the tracks
     - clean
   * - 12
     - middle third
     - 2
     - 32,036, failed (4,010 nets must cross x = 104 um on 3,524 tracks)
     - not run
   * - 13
     - middle third
     - 1
     - 7,966 over the adjusted capacity
     - 500 violations and unrouted nets after 5 rounds

Over the bank bands only M5 to M7 are free, so the east-west traffic of the middle band and of
the engines crosses the memories on M6 alone; the band's M7 loss and its wide M6 straps cost
most there. The band therefore stays in the west third, where the layout routes, and its drop is
open: the flow's estimate is over the specification's 2.5%.

Detailed routing 9 to 11: memory pin rows
=========================================

Runs 9 to 11 carried the flow through detailed routing (``make -f tools/pnr.mk pnr-route``). Each
global route before it overflowed only the adjusted capacity (the quarter of each layer that the
platform keeps for the detailed router), by at most two tracks on an edge, with free tracks on
every edge, so detailed routing was tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory x position
     - Router violations
     - Where
   * - 9 (on run 8)
     - as laid out, pin row at any offset from the M5 tracks
     - 539 after 5 rounds, not falling
     - all but 6 on M4 at the pin edges of the link memories of banks 2 and 6 (x 92.03 um)
   * - 10
     - each pin row centred under an M5 track
     - 1,198 after 6 rounds, stopped after 9 minutes
     - M4 at the pin edges of all eight link memories
   * - 11
     - each pin row midway between two M5 tracks
     - 0, in 121 s
     -

In run 9 the link memories of banks 2 and 6 had an M5 track 2 nm from their pins' centre line
and the router dropped vias on the pins. The vias' M4 came within the corner spacing of the
memory's VDD and VSS bars, which start 24 nm inside the pin edge (Corner Spacing, Metal
Spacing, Short and end-of-line rules between the signal wire and VDD or VSS). Centring every
pin row under a track (run 10) spread the fault to all link memories. With the pin row midway
between tracks (run 11) no track crosses a pin, each pin is reached on M4 from the channel, and
the route is clean. The cell memories and the heads memory follow the same rule; their channels
are at least 7.9 um wide after the shift.

Run 11
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold, fast (ps)
     - Overflow (tracks)
     - Instances
   * - placed (ideal clocks, placement parasitics)
     - +21.8
     - 0
     - 
     - 787
     - 95,811
   * - after the tree and its repair
     - -2.4
     - 
     - +14.5
     - 
     - 
   * - global route and its repair
     - 
     - 
     - 
     - 2,576 over the adjusted capacity, none over the tracks
     - 
   * - detailed route, extracted
     - -10.2
     - -35.6
     - +7.2
     - 
     - 107,347 (7,966 hold cells)

The routed design was extracted with the platform's rules in one process corner and timed at
the slow and fast corners in one session; this is the flow's figure, not sign-off's. The six
worst setup endpoints are egress data outputs (``eg1_data[98]`` -10.2 ps): output register,
inverter and port buffer must fit in 358 ps after the 25 ps uncertainty against the 450 ps budget
from the mean clock arrival. The reset's maximum-delay paths meet by 18.5 ps once extracted.
Routing used 1.33 m of wire, most on M3 and M5. The router warns that one wire of
``eg0_credit`` lies within the spacing of the die edge, which matters only if another block
abuts there.

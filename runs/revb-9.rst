ECO a on the layout of the eight-cell chains
============================================

Run rel-8 left revision B unsigned: ECO a ended at -379.7 ps after routing, and ECO b needed 406 of
its 400 cells. These trials ran the ECO stages on copies of a routed build, four threads each,
with the layout tool's timing after routing and extraction. They are not sign-off runs.

Cause in ECO a
--------------

The worst path ran from the core reset synchronizer through the reset tree to a leaf in the
south-west corner (arrival 746 ps), then through ECO a's new AND3, AND5 and inverter of bank 6's
hold-off logic, placed near x = 25 um, y = 106 um, to the arbiter's ``link_first`` flop at
x = 119 um, y = 137 um. The netlist update had joined the new gate's reset pin to the branch of the
reset tree that kept the synthesized net's name, and the placement at the mean of the neighbours
pulled the new cells toward that leaf. Eight of the nine new pins on repeater trees were on such
late or distant branches.

Two changes went in (commits ecf113d and afd73ac):

- A new pin on a repeater tree of more than 40 sinks is left out of its cell's place, and after
  legalization it moves to the branch of the same polarity with the least driver arrival plus
  0.5 ps per um of distance. Only ECO a uses this. In ECO b the rule moved pins onto the roots of
  the head cell's trees on the worst path and ended 28 ps worse, and both ECO c stages keep the
  layouts of run rel-8.
- ECO a's hold repair aims at 10 ps with ``-hold_missed_only``. With the flow's 15 ps the repair
  padded 45 old ends that met 14 ps, and legalizing those buffers moved them up to 55 um, which
  cost about 25 ps of setup.

Results
-------

On a copy of run rel-8's build (commit 7598e0e's layout):

.. list-table::
   :header-rows: 1

   * - ECO a
     - Cells added or resized
     - Setup after routing
     - Hold after routing
   * - as in run rel-8
     - 243
     - -379.7 ps
     - 11.3 ps
   * - tree taps
     - 275
     - -2.3 ps
     - 11.3 ps
   * - tree taps, hold to 10 ps without padding
     - 201
     - +22.6 ps
     - 11.3 ps

Revision A's ECO c, run again on the same copy with the new scripts, wrote a DEF equal byte for
byte to run rel-8's.

ECO b on the last ECO a still misses. It needed 404 cells (396 added, 8 resized) and ended at
-105.4 ps, and 407 and -133.4 ps with the tree taps. Its netlist alone adds 384 cells before any
repair: 40 registers, 35 inverters behind the new registers' QN outputs (the scan flops have no Q),
the 32 length compares (97 MAJx2 among them) and the copies of the match and encoder cones into
which the match enables enter. Its repair round came to 505 cells and was taken back. On run
rel-7's layout the same stage needed 367.

On the layout of run rel-9 (commit 6202520, ``make revb-a revb-b`` in that run's clone after its
layout stages):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added or resized
     - Moved
     - Setup after routing
     - Hold after routing
   * - ECO a
     - 253 (175 added, 78 resized), budget met
     - 36
     - +16.6 ps
     - 9.4 ps
   * - ECO b
     - 404 (401 added, 3 resized), over the budget
     - 0
     - -86.2 ps
     - 11.4 ps

ECO b's netlist added 385 cells and removed 38 before any repair, slew repair 15 more, and its setup
repair round came to 531 cells and was taken back, so the worst path kept -115.7 ps at the global
route. That path runs from the register port's read select through ECO b's copies of the read-data
multiplexer, which now carries ``LIMIT``, to ``response_rdata[5]``. On run rel-8's layout the worst
path ran through the match enables on the ingress match path, where the new netlist adds about
seven logic levels.

An earlier layout of the same flow, of commit 1ac6b67 (a pick level that commit 6202520 replaced),
gave ECO a -29.1 ps with 217 cells and ECO b 448 cells and -95.3 ps. ECO a's worst path there ran
from bank 6's free count in the allocator, at the south-west corner, to the arbiter's
``link_first`` flop near the middle, on long wires driven by an SDFHx1 and a BUFx3 (226 and 203 ps
of slew). Its repair round met +13.7 ps at the estimate, so buffering moves, tried as well,
changed nothing, and the stage lost the slack when the touched nets were routed again (-88.9 ps at
the global route). A setup margin of 50 ps in the repair took back its first round at 438 cells
and ended at -155.1 ps. Neither trial was kept.

Open
----

Revision B is not signed off. ECO a closes on the layout of run rel-9, but ECO b's netlist fills
its budget before repair on every layout since run rel-7 and leaves paths that its repair cannot
mend within the budget. It needs a smaller netlist change rather than other repair settings. ECO a's repair can still lose its slack when the touched nets are routed again, as on the
layout of commit 1ac6b67.

Placement 1 and 2: band position
================================

The first two placements of the full netlist (synthesis of 05:15, 83,353 cells, ``NUM_GROUPS`` 48)
ran the layout flow through the placed report (``make -f tools/pnr.mk pnr-place``): outline from
the synthesized area at 56%, banks and heads memory placed by query, the M7-free band in the middle
third of the die with one wide M6 strap in every 5.4 um under it, egress engines 0, 1, 6 and 7
fenced into the east strips, placement density 0.60, timing- and routability-driven placement,
setup repair after buffering. The flow scripts were working copies that preceded commit b44f117.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine fences
     - Setup WNS, slow (ps)
     - Global-route overflow (tracks)
     - Die over 100%
     - Placed instances
   * - 1
     - by a wrong pattern (pointer rows 0 and 1 of every engine)
     - -61.0
     - 51,287
     - 26%
     - 99,627
   * - 2
     - engines 0, 1, 6, 7, registers and clock gates
     - -65.1
     - 94,020
     - 32%
     - 101,049

Run 1's pattern took the first digit after ``egress`` in a register's name, which is the pointer
row's index, so it fenced the wrong registers; run 2 matched ``g_port[N].u_egress``.

Band position
-------------

The route guides of run 2 give the routing demand of each third of the die (guide length summed by
layer direction, M7 included where it was allowed):

.. list-table::
   :header-rows: 1

   * - Third
     - Vertical (mm)
     - Horizontal (mm)
   * - west (banks 0 and 4, ingress)
     - 431
     - 379
   * - middle (banks 1, 2, 5, 6, heads memory, reclaim), band in run 2
     - 504
     - 546
   * - east (banks 3 and 7, crossbar, egress engines)
     - 743
     - 666

The crowding under the band was worst at the mouths of the bank 2 and 3 channels (vertical) and
over the bank band beside it (horizontal, M6 only over the memories, with the wide straps taking
part of it). The band therefore moved to the west third, which carries the least traffic both
ways. Fed from the M7 straps on its east side only, its cells need about twice the M6 of a
middle band for the same drop, so the west band has two wide M6 straps in every 5.4 um: about
1.4 um of M6 per net per 5.4 um against 0.29 um elsewhere. By a hand estimate at about 140 mW
(the placed design's report_power with default activity, memories by their Liberty) the band's
lateral drop is about 8 mV of the 17.5 mV that 2.5% of 0.7 V allows. The sign-off drop analysis
has not been run.

Worst paths
-----------

- Run 1: ``g_port[6].u_egress.out_data[74]`` to ``eg6_data[74]``, -61 ps: the output register
  stood far from its pin, because the wrong fence held it in the south-east strip.
- Run 2: ``u_ingress.head_cell[130]`` to ``u_reclaim.nonempty[28]``, -65 ps: 18 cells of logic,
  the ingress group match decoding into reclaim's per-group flag in one cycle. Wire delay is a few
  picoseconds of it, so this is the RTL's depth, not placement.

Placement, clock tree and global route 6 to 8
=============================================

Runs 6 to 8 took the committed flow (b44f117 and its successors) through the clock tree and
global routing (``make -f tools/pnr.mk pnr-grt``) on the netlist of synthesis 2 (83,467 cells,
19,067 flops, ``NUM_GROUPS`` 48), with the band in the west third and no engine fences.

Placed design
-------------

The placed report times setup at the slow corner with ideal clocks, the scan flops and clock
gates in place, 5% derates both ways, 10% on the memories and 25 ps of uncertainty. Run 8's
worst path, 20 cells of logic in the egress engines' credit update:

.. code-block:: text

   Startpoint: g_port[6].u_egress.credits[3]$_DFF_P_
   Endpoint: g_port[3].u_egress.credits[4]$_DFF_P_
   Path Group: clk   Path Type: max   Corner: slow
     71.6   71.6 v g_port[6].u_egress.credits[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...  (AND3, AO331, OR5, AO21, INV, NOR2, AND3, AO33, OR2, OR5)
     42.7  521.0 ^ _144995_/CON (FAx1_ASAP7_75t_SL)
     ...  (FAx1 three times, INV, AO33)
     47.4  758.4 v _147042_/Y (AO33x2_ASAP7_75t_L)
           783.7   data required time (808.0 after 25 ps uncertainty, less 24.3 setup)
            25.2   slack (MET)

A path from port 6's credit counter to port 3's is unexpected in the RTL's structure and is
listed for a look at the egress credit logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Placed instances
     - Hold cells
     - WNS after global route (ps)
     - TNS (ps)
     - Instances after global route
   * - 6
     - first run of the committed flow
     - +33.4
     - 95,372
     - 12,431
     - -29.7
     - -195
     - 110,234
   * - 7
     - placement repair keeps the barred cells, so flops stay LVT
     - +25.2
     - 95,450
     - 15,597
     - -59.0
     - -3,292
     - 114,781
   * - 8
     - scan chains reordered by clock leaf after the tree
     - +25.2
     - 95,450
     - 6,515
     - -41.4
     - -2,233
     - 105,390

Run 6's placement repair ran without the flow's list of barred cells (the flow's legalization
step sets none), so it moved scan flops to RVT and SLVT; their slower clock-to-output hid hold
misses. With every flop in LVT (run 7), hold repair at the fast corner with the 15 ps margin
added 15,597 cells, 12,000 of them on scan inputs: a chain stitched by place, before the tree,
passes between flops on different clock leaves at almost every step, and any skew over 4 ps
then needs a hold cell. Run 8 reorders each chain after the tree, keeping its flops and its
pins, so that it takes the flops of one clock leaf in a row (2,704 steps between leaves in all).
Hold cells fell to 6,515: 2,823 on scan inputs, 3,151 on data inputs, 322 on memory inputs and
219 before output ports. The memories, hung on the register tree after it was built, need few.

Clock tree
----------

``clk``: 19,002 sinks, latency 308 to 330 ps, skew 22 ps, largest slew at a register 45 ps,
57.5 mm of wire, on BUFx4 to BUFx16f in LVT. ``mgmt_clk``: 65 sinks, latency 145 ps, skew 3 ps.

Global route
------------

Run 8 overflowed the adjusted capacity (the platform keeps a quarter of each layer for the
detailed router) by 2,140 tracks on 2,105 gcell edges, by at most two tracks on an edge, with
free tracks on every edge; 4.8% of the die lies over 100%. The tightest spot is the channel of
bank 4 under the band, the rest a column at x 84 to 96 um through the middle band, where the
heads memory takes 28 of its 87 um of height out of the east-west routing on M2 and M4.

Worst paths after global route
------------------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Cause
   * - ``g_port[5].u_egress.g_row[20].u_row_gate`` enable, from ``rst_n``
     - -41.4
     - constraints: the reset's zero input delay is given against the mean clock arrival, so
       after the tree it starts 350 ps late inside a maximum delay of 833 ps that ignores clock
       latency, and the raw reset reaches the row clock gates through the synchronizer's
       test-mode bypass
   * - ``g_port[2].u_egress.available[27]``
     - -31.3
     - RTL: a read pointer compared against the committed tail of every group, from the
       ingress at the west edge to the engine in the east third
   * - ``eg3_data[106]``
     - -18.7
     - output register, inverter and port buffer within 358 ps after the tree

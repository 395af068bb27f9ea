Nampa-MRB integration notes
===========================

Nampa-MRB is hardened as one flat level, ``mrb``, and the chip places eight copies of it, one per slice. Each copy takes cells from its lookup block, which abuts its west edge, and drives eight MACs across the die from its east edge. The notes below give what the top level must provide and what it receives. The ports and registers are specified in *Nampa-MRB interface*, and the design in *Nampa-MRB specification*.

Pins
----

The pins follow the data flow. Each port register stands within a few microns of its pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Order
   * - west
     - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``, ``in_bytes[3:0]``, ``in_bitmap[7:0]``, ``in_data[127:0]``
     - 144
     - beside the ingress, in the middle of the edge
   * - east
     - ``egN_valid``, ``egN_sop``, ``egN_eop``, ``egN_bytes[3:0]``, ``egN_data[127:0]``, ``egN_credit`` for N = 0 to 7
     - 1,088
     - in port order, port 0 northmost, each ``egN_credit`` beside its own port's group
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_error``
     - 80
     - register port
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - scan
   * - south
     - ``clk``, ``mgmt_clk``, ``rst_n``, ``mgmt_rst_n``
     - 4
     - ``clk`` near the centre of the edge
   * - north
     - none
     -
     -

The egress pins are spread over the full height of the east edge, 255.96 um at the frozen outline, in port order from the north. The pin order file of the hand-off gives every pin's edge, layer and position, and it is the reference for the top level's routing.

Reserved M7 band
----------------

One contiguous vertical band of the slice, a third of its width, carries no M7 shape of the slice, signal or supply. The top level routes its inter-slice bus there. Outside the band the slice uses M1 to M7, and the top level places nothing on M7 over that part of the slice.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - width
     - a third of the frozen die width of 170.64 um, 56.88 um
   * - position
     - x = 4.864 um to 61.744 um from the slice's west edge, over the full height
   * - layers free for the top level inside the band
     - M7

The band lies over the west part of the slice, where the first congestion maps showed the least routing. It starts one M7 strap pair in from the west edge, so that the M6 straps under it are fed from M7 on both sides. The LEF carries it as the absence of M7 obstruction over the band.

Power
-----

The slice has one supply net of each kind, ``VDD`` and ``VSS``. Its supply pins are its M7 straps, outside the reserved band. The top level feeds them from its M8 straps at the points where those cross the slice's M7 straps, and the slice's IR analysis feeds the grid at the same points.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - supply pin layer
     - M7
   * - feed points
     - crossings of the top level's M8 straps with the slice's M7 straps
   * - M8 strap pitch assumed at the feed points
     - 21.6 um, with the first strap 10.8 um from the south edge (the slice's drop analysis feeds the grid at these crossings)
   * - static IR drop of the slice, per rail
     - at most 2.5% of the supply, measured from the slice's own supply pins

The slice's 2.5% is its own budget. The drop in the top level's grid, from the bumps to the slice's M7 pins, is the top level's budget, and the two drops add at every cell of the slice. The top level must therefore keep its own drop within what remains of the chip's limit after the slice's 2.5%. Under the reserved band the slice's cells are fed through its own M6 from the M7 straps on either side, so the slice draws no current inside the band.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``clk``
     - 1.2 GHz, 100 MHz in scan shift
     - Enters on the south edge near the centre. Its jitter must fit in the slice's 25 ps setup and 8 ps hold uncertainty.
   * - ``mgmt_clk``
     - 200 MHz, 100 MHz in scan shift
     - Asynchronous to ``clk``. Its jitter must fit in the slice's 150 ps uncertainty.

The clock latency of each pin is given in the Liberty views, and the top level's tree must allow for it. The port budgets of *Nampa-MRB specification*, section Timing budgets, count from the mean clock arrival at the slice's port registers, so they hold at the pins when the top level delivers the clock with the latency that the views give.

Resets
------

``rst_n`` (core) and ``mgmt_rst_n`` (management) are active low. Each may be asserted asynchronously and must be held low for at least four cycles of its own clock. Its release may come at any time, because it is synchronized inside the slice.

The egress side of each MAC must share ``rst_n``. After release the MAC returns its initial credits, at most 31, and a credit pulse counts from edge E4 on, as *Nampa-MRB interface*, section Egress ports, defines. No credit from before the reset is counted after it. A packet that the reset cuts is never completed by the slice, so the MAC discards a packet that it has only partly received.

The lookup block sees ``in_ready`` low while the core is in reset. After a core reset every group is disabled, so the slice drops packets until the groups are enabled again. The lookup block should restart at a packet boundary, because a cell that breaks the framing gives an undefined result for its own packet and group.

A management reset alone leaves traffic running and ends the register request in progress. The register master must wait until ``mgmt_rst_n`` has been released, and ``reg_req`` is first sampled again at edge M4.

Test
----

``test_mode`` is held low in the functional mode and high in scan. It bypasses the reset synchronizers, so that ``rst_n`` and ``mgmt_rst_n`` act directly during test. ``scan_en`` is low in the functional mode. The slice has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``, of which chain 15 is clocked by ``mgmt_clk`` and the others by ``clk``.

Hand-off views
--------------

Each revision (``reva`` and ``revb``) is handed off with the views below, built by the Makefile from the routed database. The outline, pins, reserved band and supply pins are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the level, macros included
   * - LEF
     - outline, pins, obstructions on M1 to M7 except the reserved band's M7, supply pins on M7
   * - Liberty
     - timing model at SS, TT and FF, each written in a session of its own with one corner loaded
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics extracted from the routed level
   * - SDC
     - the slice's constraints for the modes ``func`` and ``shift``
   * - pin order
     - every pin's edge, layer and position, in order along each edge

Each Liberty corner is written in its own session because with several corners loaded the fast view takes the slow corner's clock-to-output, which hides hold misses at the top level. The views are written from constraints without driving cells on the clock ports, so that no arc counts the driver of the clock port. The memories have only typical timing views, so every Liberty view of the slice rests on them with a 10% derate, and its figures are estimates for the memory paths.

Nampa-MRB
=========

Nampa-MRB is the multicast replication buffer slice of a tap aggregation switch, in ASAP7 at 1.2 GHz. It stores each 128-bit cell once in a shared linked-list buffer and sends it to every port of its multicast group on eight egress cell buses.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Nampa-MRB specification <spec.rst>`_
     - the design, memories, sizes, floorplan, power grid, clocks, resets, test, timing budgets and ECO provisions
   * - `Nampa-MRB interface <interface.rst>`_
     - ports, registers, group rules, reset behaviour and the outcome wherever requests meet
   * - `Nampa-MRB integration notes <integration.rst>`_
     - pins, reserved M7 band, supply and IR budget, clock and reset requirements, hand-off views
   * - `Nampa-MRB design review <design_review.rst>`_
     - the review findings, their fixes and the tests that cover them
   * - `Protocol models <protocol_model.rst>`_
     - the model-checked reclaim and ingress rules, what the models cover and what they leave out

The run records, with the figures of each run that decided something, are kept in runs/.

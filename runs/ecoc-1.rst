Group write race on release 1.1
===============================

Review case B15 was shown before only on the ingress alone. The run ``+test=group_race`` now
shows it at the ports, on the frozen RTL of release 1.1 in revision A and on revision A with ECO a
and ECO b in revision B, with the bench of this commit and the watch ``tb/mrb_setup_watch.sv``
bound inside the slice.

The test
--------

Each trial enables a group, starts a register write of it at an edge of ``mgmt_clk``, and offers
a first cell of that group at a chosen offset k, counted in core cycles from the core edge of the
request's launch to the edge at which the cell moves. The bench measures k in every trial. The
member ports hold no credits while the write crosses, and after ``reg_ack`` the drop count decides
what the reference model expects: unchanged, the packet must reach every member that it matched,
whole; one more, it must be dropped and counted. Any other outcome fails. Then the credits come
back, the slice drains, and the eight ``FREE_COUNT`` registers must give the model's sum (2,048
less one next cell for each group that has been enabled) with each bank within its range.

- Group empty: a disable, and a rewrite that keeps the group enabled with its bitmap, each with a
  1-cell and a 4-cell packet, at k = -1 to 7.
- Group holding two cells: both writes, 1-cell packet, k = 1 to 6.
- Last free: both writes against the slower member's last credit, k = -8 to -3, so that reclaim
  frees the group's last cell around the commit.
- ``CONFIG.ENABLE`` cleared and set again against a 12-cell packet, k = -5 to 7 in steps of 2.

The watch prints each commit of a group write that meets a first cell of the written group in I2
with ``NON_EMPTY`` at 0, the B15 cycle, with the trial's label, and ends with a count.

Results
-------

Run on commit 06917fe's design with the new bench, in the simulator (two-state), once with the
normal stop at the first mismatch and once with the mismatch limit raised to see every trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Trials that fail
     - the four empty-group trials at k = 3, all of which the watch flags (request edge 2319, first cell edge 2322, commit cycle 2323)
     - the same
   * - Last k at which a disable still matches (k + 1 drops the packet)
     - 4
     - 5, one cycle later, as case B16 states
   * - Other trials (holding, last free, ``CONFIG``)
     - 31 pass
     - 31 pass
   * - Mismatches, all in the four failing trials
     - 20
     - 20
   * - Run time, whole sweep / normal stop
     - 5.9 s / 0.42 s
     - 4.9 s / 0.51 s

The first failure, the same in both revisions::

    cycle 2400: MISMATCH: port 1: first cell matches no group's next packet (data 0000...0000
    bytes 0 sop 1 eop 0); group 13 next packet 5 (1 cells, complete)

The ports, whose pointers the write had set past the cell, first send stale data, and the
packet itself is never sent: ``matched, sent to ports 00100010, but not sent: port 1 ... 1 cells
waiting``. With the 4-cell packet, ports 1 and 5 send a stale 3-cell packet instead.

In the last-free trials the watch shows ``NON_EMPTY`` reading 1, 0, 0 around the commit at
k = -6 and 1, 1, 0 at k = -5, so reclaim freed the group's last cell in and next to the commit
cycle. No packet was lost there, as the specification argues. The ``CONFIG`` trials found no
fault either.

The existing runs ``+test=registers,arbiter`` and ``+test=groups +seed=4`` of revision A and
``+test=registers,limit,arbiter`` and ``+test=groups +seed=4`` of revision B pass with the new
bench and the watch bound, and the watch counts nothing in them.

Limits
------

- Verilator stops at the first error before the watch's summary prints, so only a passing run
  ends with the count.
- The phase between the two clocks drifts by about 2 ps per ``mgmt_clk`` cycle, so each k is tried
  at one phase. The sweep of k = -1 to 7 covers the B15 offset moving by a cycle or two if the
  order of the trials changes.
- The free counts cannot return to their reset values, since each enabled group keeps its next
  cell. The test checks the model's sum and each bank's range instead.

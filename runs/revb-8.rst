ECO b mutants and the limit watch
=================================

The sign-off's mutant check of run rel-2 drew 53 mutants for revision B, and none of them lies in
ECO b's lines (the copy of ``LIMIT``, the compares, the match enables, or ``LIMIT`` in the register
block). Nine mutants of those lines were therefore written by hand (``eco/limit_mutants.txt``) and
run against revision B's limit run, with an unchanged design as the control.

With the bench of run rel-2, eight of the nine failed the run ``+test=registers,limit,arbiter
+revision=b``, and mutant 6 survived it and ``+test=groups +seed=4 +revision=b``. Mutant 6 compares
with ``LIMIT`` of cycle m - 1 instead of m - 2, so a ``CONFIG`` write applies one cycle earlier than
*Nampa-MRB interface*, section Revision B, states. The bench cannot see at the ports the core
cycle in which a write commits, and its limit test waits for every write to settle, so no first
cell's outcome in any run depended on the age of ``LIMIT``.

Two additions catch it:

- ``tb/mrb_limit_watch.sv``, bound inside the ingress only in ``make bench-revb``, keeps its own
  history of ``LIMIT``, the retained lengths and the group enables, and checks every first cell's
  outcome in the cycle in which it leaves the match stage against the length and enables of cycle
  m - 1 and ``LIMIT`` of cycle m - 2. A run whose log lacks its summary fails.
- ``+test=limit_stream +revision=b`` holds a port, sends 240 one-cell packets of a group over the
  limit back to back, and raises ``LIMIT`` in the middle of the stream. The ports accept any single
  switch from drops to accepted packets, and the watch judges the exact cycle.

The new run is added to ``make bench-revb`` and is not in the sign-off's bench list, because
release 1.1 was signed off with that list (run rel-2). It should join the list at the next whole
sign-off.

Results
-------

``make bench-revb`` at commit 8306aba: 13 of 13 runs pass. In ``limit_stream`` ``LIMIT`` went from 0
to 2 inside the stream, the first 26 packets were dropped and the last 214 taken, and the watch
checked 272 first cells, two of which a ``LIMIT`` one cycle off would have decided otherwise.
Across revision B's runs the watch skipped no first cell.

``make revb-mutants`` runs ``+test=registers,limit,arbiter,limit_stream +revision=b`` on each mutant
with the checks inside the slice. Before the watch and the new run, with only mutants 0 and 6 in
the list and the runs of rel-2's bench, the script failed:

::

    PASS   mutant 0 (none, the patched design as it is): the run passes
    SURVIVED mutant 6 (LIMIT of cycle m - 1)
    revb-mutants: 0 of 1 caught by +test=registers,limit,arbiter +revision=b
    revb-mutants: FAIL

At commit 8306aba:

::

    PASS   mutant 0 (none, the patched design as it is): the run passes
    CAUGHT mutant 1 (drop at exactly LIMIT x 128)
    CAUGHT mutant 2 (LIMIT writes never reach the compare)
    CAUGHT mutant 3 (no limit at all)
    CAUGHT mutant 4 (threshold one cell high)
    CAUGHT mutant 5 (length and LIMIT one cycle younger)
    CAUGHT mutant 6 (LIMIT of cycle m - 1)
    CAUGHT mutant 7 (revision A's match)
    CAUGHT mutant 8 (LIMIT taken from the wrong bits)
    CAUGHT mutant 9 (LIMIT reads back as 0)
    revb-mutants: 9 of 9 caught by +test=registers,limit,arbiter,limit_stream +revision=b
    revb-mutants: PASS

Mutant 6 now fails at the watch: a first cell of bitmap 04 matched group 4 where ``LIMIT`` 0 of
cycle m - 2 drops it.

What is left
------------

- Only two first cells in all of revision B's runs turn on the age of ``LIMIT``, both in
  ``limit_stream``, and six on the age of the retained length, all in the limit test.
- The watch takes the retained lengths as they reach the ingress, and does not check them
  against a read of ``RETAINED``. It checks ``ENABLE`` of cycle m - 1, but no run was measured for
  cells that turn on the age of ``ENABLE``, and no ``ENABLE`` mutant was tried.
- The new run was not run in the four-state simulator, on the netlists, or in the sign-off's
  bench, coverage or mutant checks.
- ``make revb-mutants`` is a by-hand list of nine mutants, not a random draw, and runs outside CI
  (about 10 minutes with three compiles at a time).

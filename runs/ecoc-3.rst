ECO c mutants and the setup watch
=================================

ECO c's new condition, ``port_setup_valid <= setup_one_valid && !group_nonempty[setup_one_group]``,
was mutated by hand (``eco/setup_mutants.txt``): the flag inverted and stuck at 0 and 1, the setup
valid inverted and stuck at 0 and 1, each of the five bits of the flag's group pick inverted and
stuck at 0 and 1, and the compare made one cycle early (the flag of the commit cycle, as release
1.1 in effect) and one cycle late (the flag of S2). Mutant 0 is the design as it is. Each mutant
runs ``+test=group_race`` alone in each revision with the checks inside the slice
(``scripts/revb_mutants.sh``, which ``make setup-mutants`` calls for both revisions).

Three rounds
------------

1. With the bench of commit 3738620, whose ``group_race`` raced group 13 alone, a run of part of
   the list showed that mutants 17 to 21 never built: their replacement held ``|``, the list's field
   separator (review case B18). Mutants 13, 16, 17, 19 and 20 could not change the pick of group 13
   (binary 01101) at all. The list now writes the stuck-at-1 picks by concatenation, and the
   script refuses a line with more than five fields; it was seen refusing one.
2. With the bench of commit d3c1386, which races group 18 as well, every mutant but 4, 5 and 23
   failed ``group_race`` at the ports in both revisions. Mutants 13, 16, 17, 19 and 20 failed at
   group 18's first B15 trial (cycle 17,448 in revision A, 17,478 in revision B). Mutants 4 (setup
   valid inverted), 5 (setup valid stuck at 1) and 23 (compare one cycle late) survived in both.
   Each writes, in some cycles, a setup of a group whose ``NON_EMPTY`` reads 0, which sets every
   member's pointer to the tail where it already stands, so no test at the ports can tell them from
   the design. In this round the list was seen to fail with survivors (``revb-mutants: FAIL``,
   20 of 22 caught in revision B, where mutant 23 was still marked as argued equivalent).
3. The setup watch (``tb/mrb_setup_watch.sv``, commit 53f0fd3) now checks ECO c's cycle rule at
   every port setup: the ingress sets the ports up in cycle t exactly when the commit of cycle
   t - 2 set the group up and the group's ``NON_EMPTY`` read 0 in cycle t - 1, and for that group.
   With it, all 23 mutants are caught in both revisions. Mutants 4 and 5 fail at cycle 66 (a port
   setup of group 0 with no commit setup two cycles before) and mutant 23 at cycle 2,793 (no port
   setup, though the commit of cycle 2,791 set up group 13 and its ``NON_EMPTY`` read 0 in cycle
   2,792). The third round first ran from copies of the script and list taken at its start, in
   which mutant 23 still carried an equivalent mark, and the script reported it as caught. The
   mark and the script's class for it were then removed, and ``make setup-mutants`` ran the tree's
   list, script and watch at commit 53f0fd3: 23 of 23 caught in revision A and 23 of 23 in
   revision B, with mutant 0 passing in both, ``setup-mutants: PASS`` after 2,658 s (three lanes,
   at the lowest priority beside run rel-3).

The watch in the bench runs
---------------------------

Every run of ``make bench`` and ``make bench-revb`` with that watch passed (13 and 14 runs with
``group_race`` on its own; the sign-off's lists run it after ``drain``). In ``group_race`` the rule
checked 73 port setups and dropped 8, which are exactly the 8 commits that met a first cell in I2,
4 in each of two groups whose indices show every bit both ways; in all 8 the cell fired in the
commit cycle. No run met a first cell that waits in I2 at the commit, so that case is checked by
the rule and by reading only (review case B24).

Limits
------

- Verilator stops at the first failure, and the watch fails a mutant before the ports do, so the
  third round no longer shows which mutants the ports alone catch. The second round does.
- The rule checks the port setup's valid bit and group, not its pointer or member bits.
- The mutant runs build from the tree's ``tb/``, so editing the bench during a run mixes benches.
  A whole list takes about 32 to 35 minutes per revision at two lanes on the loaded machine.

=================================================================
Run 31: why control mutants 97 and 102 survive only in revision C
=================================================================

Mutants 97 and 102 both sit in ``code_search.sv``, which is the same file in
revisions B and C (revision C's patch leaves it alone, and revision B's moves
its lines by two). Mutant 97 holds the fill condition of
``u_search_load.first_base_q`` at 1, and mutant 102 drops the reset of
``u_search_down.request_select_q``. We read the proof logs that sign-off left
under ``mutants/proofs/`` in run 30's three reports, and changed nothing.

How sign-off decides them
=========================

For each of the two, sign-off first finds that the mutated next state differs
combinationally (``dsat``, SATISFIABLE in 0.02 s), and then runs a sequential
"spread" proof (``pdr`` under a CPU limit of 15 s) that the difference never
leaves the mutated register. A proved spread sets the mutant aside or counts
it as equivalent. An undecided one sends the mutant through the testbench,
and a survivor there gets a final ``dprove`` under a CPU limit of 20 s.

========= ============================ ============================ ====================================
mutant    revision A                   revision B                   revision C
========= ============================ ============================ ====================================
97 spread proved at F[13], 0.14 s      proved at F[86], 1.41 s      undecided at F[10] when the limit hit
102 spread proved at F[67], 7.39 s,    proved at F[75], 8.56 s,     proved at F[85], 12.79 s,
          488 clauses, 828 flops       557 clauses, 832 flops       750 clauses, 832 flops
verdict   97 equivalent, 102 set aside 97 and 102 set aside         97 survived, 102 set aside
========= ============================ ============================ ====================================

The last lines of C's spread proof of mutant 97 show a prover that was still
widening its frames::

     10 : 0 97 40 114 202 497 859 391 236 489 1287      21  1309     10.00 sec
     10 : 0 97 40 115 205 506 870 393 236 489 1295      25  1312     10.06 sec

Revision B's run of the same proof ended with an invariant of 11 clauses::

    Invariant F[86] : 11 clauses with 0 flops (out of 459) (cex = 0, ave = 41.99)
    Property proved.  Time =     1.41 sec

The survivor proof of 97 in C started at 16:50:13, in the last second of the
mutants check, and left an empty log.

Cause
=====

The cone of mutant 102's proof holds 832 flops in both B and C, so revision
C's change does not enlarge it. Nor does it reach the fan-in of
``first_base_q``: that register depends on the search's own state and on
``search_start`` and ``track_start`` from the register file, which the
revision C patch leaves alone. What changes is the shape of the whole-design
model. Revision C's model holds 9,215 latches against B's 9,212, with new logic in
the loop filter, handoff and register file, so the model that sign-off builds and renumbers
for every proof orders the same cone differently, and the prover needs more
clauses and time on it (750 against 557 for 102). Mutant 102 now finishes
2.2 s inside its limit, and run 28, on the machine of the day before, did not
finish it at all. Mutant 97's proof in C needs nearly the whole limit.

The reset run's mutants check on revision C (run 31, ``--only
coverage,mutants``, on today's tree with the new run) finished mutant 97's
proof with 2.8 s to spare, on a cone of the same 459 flops as B's, but 317
frames deep against B's 86::

    Invariant F[317] : 12 clauses with 0 flops (out of 459) (cex = 0, ave = 47.67)
    Property proved.  Time =    12.24 sec

That run set both mutants aside and counted 17 of 20 control mutants caught
in C. Release 1.4's sign-off of C (run 32) counted 16 of 20 again.

So the two verdicts follow the prover's time limit and the host's speed, not
the testbench or the RTL. Nothing was changed for them. They stay in the
README's list of surviving mutants, and revision C's control figure counts
them as survivors whenever the proof is undecided.

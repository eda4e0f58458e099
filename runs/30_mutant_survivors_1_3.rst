Surviving mutants of release 1.3
================================

The run
-------

``make signoff`` rebuilt all three revisions from commit 64633a4, whose
sources are those of release 1.3. It ran on a replaced machine with
``build/`` linked to an empty folder and the thread count at the Makefile's 4.
A CI dry run shared the machine for the first 40 minutes. The build took
about 95 min. The verdict lines::

    SIGNOFF PASS uplink_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS uplink_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS uplink_sync_c: 31 passed; not applicable: rebuilt, levels, faults

``make same-as-1.2`` on this build gave ``layout hashes: 5 same, 0 failed``.
The layouts of revisions A and B are therefore still those of release 1.2.

Revision C's recorded figures equal run 28's to the digits that run 28
gives:

* setup +0.0569 ns at ss and hold +0.0710 ns at ff;
* wire length 2,064,885 um;
* power 55.27 mW;
* 0 cells added or moved, and 63 nets rerouted.

Its mutants check caught 16 of 20 control mutants, where run 28 caught 15. The
next section explains the difference.

The CI dry run on a clean clone of 64633a4, with an empty HOME, gave
``tests: 20 passed, 0 failed`` in 2,397 s.

The survivors
-------------

Verdicts from sign-off's ``mutants/mutants.csv`` in runs 28 and 30, the
same in both runs except where the run is named.

======= ============================ ========================= ========================= ===============
mutant  change                       A                         B                         C
======= ============================ ========================= ========================= ===============
0       ``epoch_parity_q`` of the    survived                  survived                  survived
        load channel loads with no
        decimated sample
6       ``done_q`` of the load       survived                  survived                  survived
        search ignores the even
        bank's last write
18      ``transfer_q`` of down       survived                  survived                  survived
        search group 3 has no reset
91      ``prime_q`` of the load      survived                  survived                  survived
        channel has no reset
96      ``valid_c_q`` of the down    survived                  survived                  survived
        front end has no reset
97      ``first_base_q`` of the load equivalent                set aside                 survived
        search loads while a group
        is still advancing
102     ``request_select_q`` of the  set aside                 set aside                 survived (28),
        down search has no reset                                                         set aside (30)
107     ``accumulate_q`` of the load survived                  survived                  survived
        aligner is set on an abort
======= ============================ ========================= ========================= ===============

Mutants 0, 6, 18, 91, 97 and 107 make the same changes as mutants 0, 3, 16,
91, 98 and 109 of *Surviving mutants answered*. That record's reasons
still hold. Since its commit 6f5e16d, ``channel_timebase.sv`` and
``search_group.sv`` have not changed. ``code_search.sv`` and
``symbol_aligner.sv`` have changed only by the SRAMs' ``test_enable`` port
(``git diff 6f5e16d``). Revision B's patch adds an overflow output to ``code_search.sv`` beside the bank
requests. It does not touch ``done_q``, ``first_base_q`` or
``request_select_q``. Revision C's patch does not touch ``code_search.sv``,
``front_end.sv``, ``search_group.sv``, ``channel_timebase.sv`` or
``symbol_aligner.sv``.

Why 97 and 102 differ between revisions
---------------------------------------

Sign-off replaces a survivor when a proof shows that it changes no output,
and keeps it as a survivor when the proof is still undecided after about a
minute. ``code_search.sv`` is the same file in revisions B and C. In A,
sign-off proved mutant 97 equivalent, and in B it set 97 aside. In C its proof
was undecided in both runs. The rule that sets 102 aside also decided in one
C run and not in the other. The cause of the difference is therefore the
time that sign-off's proof takes on the larger design, not the change.

The function gives the same answer for both mutants:

* **97.** The mutant loads ``first_base_q`` from ``base_q`` in every ``FILL``
  cycle once ``fill_blocks_q`` is 0, and not only in the last one. ``base_q``
  changes only while ``fill_blocks_q`` is not 0, so every early load writes
  the value that the last load writes.
* **102.** Without its reset, a bank's select can stay high for one edge after
  the core reset falls. That gives a read, since ``request_write_q`` is still
  reset. The read changes no stored bin. Its data reaches no register, because
  ``bins_valid_q``, ``dump_accumulate_q`` and ``software_pending_q`` are all
  cleared by the reset. After one edge the select's input is 0 for the rest of
  the reset.

Mutant 96
---------

Mutant 96 is not in the list of *Surviving mutants answered*: that draw did
not have it.

Without its reset, ``valid_c_q`` keeps a 1 into a core reset until the next
edge of the front end's gated clock. The gate's enable includes
``valid_c_q``, so that edge comes at the first ``clk`` edge of the reset, and
it loads ``valid_b_q``, which the reset has cleared. A reset lasts at least 8
``clk`` cycles (specification, section Clocks and resets). The flop is
therefore 0 long before the reset ends. What the extra edge changes:

* ``stage_clk[3]`` also ticks once. ``sum_i_q`` and ``sum_q_q`` then load
  ``mixed_i_q`` and ``mixed_q_q``, since ``restart_q`` is set by the reset.
* ``dump_q`` and ``carry_c_q`` stay under reset, so ``stage_clk[4]`` does not
  tick and the decimated output keeps its value.
* After the reset, the first valid sample at stage C loads the sums from 0,
  because ``restart_q`` is 1. No dump reads the sums before that.

No port or register differs, so no test can see the mutant.

To see that the testbench reaches the case, a throwaway copy of revision A's
RTL carried mutant 96 in both front ends. It also carried a probe that counted
the resets entered with ``valid_c_q`` at 1 and read the flop at each reset's
release. The simulator ran the ``reset_core`` and ``reset_both`` runs on it.
Both passed, with these counts for each front end:

===================== ======== ================================ =====================
run                   resets   entered with ``valid_c_q`` at 1  not 0 at the release
===================== ======== ================================ =====================
``reset_core``        11       2                                0
``reset_both``        91       52                               0
===================== ======== ================================ =====================

The same probe on mutant 102, in both banks of both searches, counted no
reset entered with a bank's select at 1 in either run.

Weak points of the testbench found
----------------------------------

Neither is tested yet:

* No run resets the core while a search is reading or writing its banks. The
  case of mutant 102 is never reached. By the reasoning above it would not
  be seen even if it were reached.
* Sign-off's proofs of mutants 97 and 102 end undecided on revision C, so
  the control figure of revision C moves between 15 and 16 of 20 from run to
  run. Both figures are above the bar of 14.

Not run
-------

The probes were run on revision A's RTL only. ``front_end.sv`` is the same
file in all three revisions. ``code_search.sv`` differs from A's in B and C
only by revision B's overflow output. The other six survivors were not simulated again. Their reasons
rest on *Surviving mutants answered* and on the unchanged code.

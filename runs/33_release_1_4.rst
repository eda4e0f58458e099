Release 1.4 from a clean checkout
=================================

A fresh clone of commit 1ae450b, with ``build/`` a link to an empty folder
and the thread count at the Makefile's 4, made this run. Commit 1ae450b
holds the parts of run 31 and the records of run 32; nothing that a build
reads has changed since 29120ef.

The record run
==============

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran from 00:57 to 03:39 UTC
(162 min). For each revision in turn it built the layout (revision A from
synthesis to GDS in 2 min, B and C by their patches, their synthesis and
their metal-only ECOs), then the revision's own checks and its views, and
then ``signoff run --record`` on its configuration. The sign-off runs took
31, 38 and 60 min. The verdict lines::

    SIGNOFF PASS uplink_sync: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS uplink_sync_eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS uplink_sync_c: 32 passed; not applicable: levels, record

``record`` is not applicable in a run that writes the record. It wrote the
same figures as run 28, so ``runs/signoff.csv`` did not change and the clone
stayed clean. ``rebuilt`` passed 7 of 7 items in each revision, and
``faults`` ran the entries that are not marked for a release: A 2 of 2, B 2
of 2 and C 7 of 7.

In the same build folder, ``AS_BUILT=1 make same-as-1.3`` gave ``layout
hashes: 8 same, 0 failed``, and ``cmp`` found the 21 kept files of
``views/`` equal to the ones that the run built. Each view folder's
``manifest.sha256`` held for every file it lists.

=================================== ================= ================= =================
figure                              revision A        revision B        revision C
=================================== ================= ================= =================
checks passed                       31                32                32
synthesized cells                   37,186            37,288            37,328
cell area, um2                      505,617           505,617           505,617
wire length, um                     2,041,503         2,061,207         2,064,885
power on the workload, tt           55.25 mW          55.26 mW          55.27 mW
setup at ss                         +0.0589 ns        +0.0575 ns        +0.0569 ns
hold at ff                          +0.0706 ns        +0.0710 ns        +0.0710 ns
lines / branches covered            99.9% / 98.7%     99.9% / 98.7%     99.9% / 98.9%
mutants caught, all / control       27/30, 17/20      27/30, 17/20      27/30, 17/20
testbench runs, simulator time      115 s             128 s             180 s
search per Doppler bin              31.001 ms         31.001 ms         31.001 ms
strobe to handoff word              3 cycles          3 cycles          4 cycles
pass-through bus                    2 cycles          2 cycles          2 cycles
=================================== ================= ================= =================

The surviving mutants are 0, 6 and 18 of the first draw and 91, 96 and 107
of the control draw, in every revision. In B and C sign-off set mutants 97
and 102 aside by its rule, without proof, and drew others in their place;
in A it set 102 aside. In run 32 mutant 97 survived in C, so C's control
figure is 17 of 20 here against 16 of 20 there. The trace of mutants 97 and
102 in run 31 found that their proofs end near sign-off's time limit, so
their outcome can change from one run to the next.

The release runs
================

In the same clone and build folder, ``signoff run signoff/NAME.toml
--release --out build/signoff_release/NAME`` then ran for each
configuration in turn, from 03:40 to 05:49 UTC. A release run judges every
check, ``rebuilt``, ``faults`` (with the entries marked for a release) and
``record`` among them, and fails on any open item. The verdict lines::

    SIGNOFF PASS uplink_sync: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS uplink_sync_eco: 33 passed; not applicable: levels
    SIGNOFF PASS uplink_sync_c: 33 passed; not applicable: levels

=============== ========== =========== ============ ==============
configuration   rebuilt    faults      record       run time
=============== ========== =========== ============ ==============
uplink_sync     7 of 7     5 of 5      19 of 19     31 min
uplink_sync_eco 7 of 7     7 of 7      20 of 20     41 min
uplink_sync_c   7 of 7     12 of 12    20 of 20     57 min
=============== ========== =========== ============ ==============

``signoff/pending`` has no row. Only ``levels`` (no hardened block inside)
and, for A, ``frozen`` are not applicable. Each figure of the record check
equals the recorded one. Sign-off planted each fault in a copy of the
project and its build, and each turned a passing item into a failing one.
The lines below are the items of each ``report.json``, cut at 100
characters::

    A  views_edited_lef             pass  caught by rebuilt:views/uplink_sync/uplink_sync.lef: differs from build/uplink_sync/views/uplink_syn
    A  views_edited_manifest        pass  caught by rebuilt:views/uplink_sync/manifest.sha256: differs from build/uplink_sync/views/manifest.s
    A  floating_spare_input         pass  the command exited with 2 and printed 'FAIL spare_module_0_nand2_1_0/B: input floating'
    A  model_arc_scaled             pass  the command exited with 1 and printed 'FAIL output_max handoff_valid rise clk^: model'
    A  reset_keeps_adding           pass  caught by bench:run/test=reset_during_access: BENCH FAIL: 20 check(s) failed in reset_during_access,
    B  endpoint_setup_missed        pass  the command exited with 1 and printed 'FAIL u_search_down.u_update_even.sum_q[1]$_DFF_P_/D: setup sl
    B  views_edited_lef             pass  caught by rebuilt:views/uplink_sync_b/uplink_sync.lef: differs from build/uplink_sync_b/views/uplink
    B  views_edited_manifest        pass  caught by rebuilt:views/uplink_sync_b/manifest.sha256: differs from build/uplink_sync_b/views/manife
    B  moved_strap_b                pass  the command exited with 2 and printed 'only in B: ROUTED met5'
    B  changed_def_1_2              pass  the command exited with 2 and printed 'FAIL uplink_sync_b/6_final.def'
    B  model_arc_scaled             pass  the command exited with 1 and printed 'FAIL output_max handoff_valid rise clk^: model'
    B  broken_load_flag             pass  caught by bench:run/test=saturate: BENCH FAIL: 6 check(s) failed in saturate, after: ERROR at 449232
    C  views_edited_manifest        pass  caught by rebuilt:views/uplink_sync_c/manifest.sha256: differs from build/uplink_sync_c/views/manife
    C  views_edited_lef             pass  caught by rebuilt:views/uplink_sync_c/uplink_sync.lef: differs from build/uplink_sync_c/views/uplink
    C  moved_strap_c                pass  the command exited with 2 and printed 'only in B: ROUTED met5'
    C  scaled_spef_net              pass  the command exited with 2 and printed 'FAIL spare_between_down_sdfrtp_1_0/D: own '
    C  changed_def_1_3              pass  the command exited with 2 and printed 'FAIL uplink_sync_c/6_final.def'
    C  model_arc_scaled             pass  the command exited with 1 and printed 'FAIL output_max handoff_valid rise clk^: model'
    C  lock_lost_on_every_fall      pass  caught by bench:run/test=lock_lost: BENCH FAIL: 4 check(s) failed in lock_lost, after: ERROR at 5694
    C  no_strobe_filter             pass  caught by bench:run/test=lock_lost: BENCH FAIL: 16 check(s) failed in lock_lost, after: ERROR at 249
    C  lock_lost_without_locked     pass  caught by bench:run/test=lock_lost: BENCH FAIL: 7 check(s) failed in lock_lost, after: ERROR at 2476
    C  no_lock_lost                 pass  caught by bench:run/test=lock_lost: BENCH FAIL: 5 check(s) failed in lock_lost, after: ERROR at 4076
    C  lock_lost_clear_wins         pass  caught by bench:run/test=lock_lost: BENCH FAIL: 3 check(s) failed in lock_lost, after: ERROR at 4076
    C  lock_lost_down_clear_stuck   pass  caught by bench:run/test=lock_lost: BENCH FAIL: 3 check(s) failed in lock_lost, after: ERROR at 4239

The release runs gave the same setup, hold, power, wire length, coverage
and mutant figures as the record run. Their simulator times were 85, 89 and
139 s, against the record run's 115, 128 and 180 s, which the README
gives. Sign-off's reports stay in the build folder, which is not kept.

==========================================
Run 32: release 1.4's sign-off at --release
==========================================

Two clones of commit 29120ef made this run. The first, with an empty
``build/``, ran ``make revision-b revision-c``, ``make views`` and ``make
same-as-1.3`` in 19 min. It rebuilt the three layouts from the committed
files, equal to release 1.3's by hash, and every kept view with the same
bytes::

    layout hashes: 8 same, 0 failed

and ``cmp`` found all 21 kept files of ``views/`` equal to the ones it built.
A whole layout of revision A, from synthesis to GDS, takes about 2 min here.

The second clone ran ``make signoff THREADS=4
SIGNOFF_ARGS=--release``, which builds each revision's own checks and views
and then runs ``signoff run --release`` on ``signoff/uplink_sync.toml``,
``signoff/uplink_sync_eco.toml`` and ``signoff/uplink_sync_c.toml`` in turn.
A release run judges every check, ``rebuilt`` and ``faults`` among them, and
fails on any open item. Commits after 29120ef change only records and
documents.

Its build folder held the layouts of run 30, which built them from an empty
folder at 64633a4. No layout input has changed since (the RTL, the patches'
RTL hunks, the layout scripts and the ECO scripts are those of release 1.3),
so make rebuilt no layout. ``make views`` was run in it again, and every kept
file equals the committed one. Sign-off refuses ``--record`` together with
``--release`` (``CI and releases compare figures with the record; write it
in a run of your own``), so ``signoff run signoff/uplink_sync.toml --only
bench --record`` ran first. It wrote the same four bench figures that run 28
had recorded, and ``runs/signoff.csv`` did not change.

The sign-off runs were therefore not made in the clone with the empty build
folder. Release 1.4 still needs ``make signoff SIGNOFF_ARGS=--record`` and
the three release runs in one clean checkout with an empty ``build/``.

Verdicts
========

=============== ======================================= ========== =========== ==============
configuration   verdict                                 rebuilt    faults      run time
=============== ======================================= ========== =========== ==============
uplink_sync     SIGNOFF PASS, 32 passed                 7 of 7     5 of 5      37 min
uplink_sync_eco SIGNOFF PASS, 33 passed                 7 of 7     7 of 7      57.5 min
uplink_sync_c   SIGNOFF PASS, 33 passed                 7 of 7     12 of 12    67 min
=============== ======================================= ========== =========== ==============

Only ``levels`` (no hardened block inside) and, for A, ``frozen`` are not
applicable. ``signoff/pending`` has no row. The clone with the empty build
folder ran alongside revision B's run, which made it slower than A's.

Faults
======

Sign-off planted each fault in a copy of the project and its build, and
each turned a passing item into a failing one. Its lines for each revision:

::

    A  views_edited_manifest        pass  caught by rebuilt:views/uplink_sync/manifest.sha256: differs from build/uplink_sync/views/manifest.sha256
    A  views_edited_lef             pass  caught by rebuilt:views/uplink_sync/uplink_sync.lef: differs from build/uplink_sync/views/uplink_sync.lef
    A  floating_spare_input         pass  the command exited with 2 and printed 'FAIL spare_module_0_nand2_1_0/B: input floating'
    A  model_arc_scaled             pass  the command exited with 1 and printed 'FAIL output_max handoff_valid rise clk^: model'
    A  reset_keeps_adding           pass  caught by bench:run/test=reset_during_access: BENCH FAIL: 20 check(s) failed in reset_during_access, after: ER
    B  endpoint_setup_missed        pass  the command exited with 1 and printed 'FAIL u_search_down.u_update_even.sum_q[1]$_DFF_P_/D: setup slack -0.012
    B  views_edited_manifest        pass  caught by rebuilt:views/uplink_sync_b/manifest.sha256: differs from build/uplink_sync_b/views/manifest.sha256
    B  views_edited_lef             pass  caught by rebuilt:views/uplink_sync_b/uplink_sync.lef: differs from build/uplink_sync_b/views/uplink_sync.lef
    B  moved_strap_b                pass  the command exited with 2 and printed 'only in B: ROUTED met5'
    B  changed_def_1_2              pass  the command exited with 2 and printed 'FAIL uplink_sync_b/6_final.def'
    B  model_arc_scaled             pass  the command exited with 1 and printed 'FAIL output_max handoff_valid rise clk^: model'
    B  broken_load_flag             pass  caught by bench:run/test=saturate: BENCH FAIL: 6 check(s) failed in saturate, after: ERROR at 4492323.7 ns, cy
    C  views_edited_lef             pass  caught by rebuilt:views/uplink_sync_c/uplink_sync.lef: differs from build/uplink_sync_c/views/uplink_sync.lef
    C  views_edited_manifest        pass  caught by rebuilt:views/uplink_sync_c/manifest.sha256: differs from build/uplink_sync_c/views/manifest.sha256
    C  moved_strap_c                pass  the command exited with 2 and printed 'only in B: ROUTED met5'
    C  scaled_spef_net              pass  the command exited with 2 and printed 'FAIL spare_between_down_sdfrtp_1_0/D: own '
    C  changed_def_1_3              pass  the command exited with 2 and printed 'FAIL uplink_sync_c/6_final.def'
    C  model_arc_scaled             pass  the command exited with 1 and printed 'FAIL output_max handoff_valid rise clk^: model'
    C  lock_lost_down_clear_stuck   pass  caught by bench:run/test=lock_lost: BENCH FAIL: 3 check(s) failed in lock_lost, after: ERROR at 42391876.0 ns,
    C  lock_lost_without_locked     pass  caught by bench:run/test=lock_lost: BENCH FAIL: 7 check(s) failed in lock_lost, after: ERROR at 24760943.7 ns,
    C  lock_lost_clear_wins         pass  caught by bench:run/test=lock_lost: BENCH FAIL: 3 check(s) failed in lock_lost, after: ERROR at 40763556.0 ns,
    C  no_strobe_filter             pass  caught by bench:run/test=lock_lost: BENCH FAIL: 16 check(s) failed in lock_lost, after: ERROR at 24932857.0 ns
    C  lock_lost_on_every_fall      pass  caught by bench:run/test=lock_lost: BENCH FAIL: 4 check(s) failed in lock_lost, after: ERROR at 56942636.0 ns,
    C  no_lock_lost                 pass  caught by bench:run/test=lock_lost: BENCH FAIL: 5 check(s) failed in lock_lost, after: ERROR at 40763556.0 ns,

Figures
=======

==================================== ============ ============ ============
figure                               A            B            C
==================================== ============ ============ ============
setup at ss (ns)                     +0.0589      +0.0575      +0.0569
hold at ff (ns)                      +0.0706      +0.0710      +0.0710
power on the workload (mW)           55.25        55.26        55.27
wire length (um)                     2,041,503    2,061,207    2,064,885
lines / branches (%)                 99.9 / 98.7  99.9 / 98.7  99.9 / 98.9
mutants caught                       27/30, 17/20 27/30, 17/20 27/30, 16/20
bench run time (s)                   107          131          182
==================================== ============ ============ ============

Setup, hold, power and wire length equal run 28's, as the layouts do. The
bench run times include the reset run, and the new run raised A's branch
coverage from 98.5% to 98.7%.

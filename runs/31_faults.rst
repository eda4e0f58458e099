The project's own checks under sign-off's faults
================================================

Sign-off's ``faults`` check plants each ``[[fault]]`` of a configuration in
a copy of the project and its build, and needs the named item or command to
turn from pass to fail. Release 1.4 lists there every own check that a make
target had seen to fail. The failing copies of revisions B and C are ``-p0``
patches against the revision's patched sources under ``build/``, so each entry
applies its patch there in a ``build`` step and names the bench run that must
fail. The other entries damage a built file of the copy and run the ordinary
check on it with ``AS_BUILT=1``, which drops the target's prerequisites, or
run the check's script directly. Every large built file that a check reads is
listed in ``needs``, and the entries that read a layout carry ``release =
true``.

The entries
-----------

========================== ============ ================================= ============================================ ==========
entry                      revision     check                             planted in the copy                          verdict
========================== ============ ================================= ============================================ ==========
``floating_spare_input``   A            ``make spare-check``              spare input ``spare_module_0_nand2_1_0/B``   caught
                                                                          cut from its tie net in ``6_final.odb``
``broken_load_flag``       B            bench, ``saturate`` run           ``broken_load_flag.patch`` on B's sources    caught
``moved_strap_b``          B            ``make grid-check``               one VDD met5 strap of B's DEF moved a track  caught
``endpoint_setup_missed``  B            ``scripts/endpoint_table.py``     B's setup and hold sessions replaced by      caught
                                                                          ``endpoints_setup_missed.tsv`` and
                                                                          ``endpoints_hold_met.tsv``
``changed_def_1_2``        B            ``make same-as-1.2``              one character of B's DEF changed             caught
``no_strobe_filter``       C            bench, ``lock_lost`` run          ``no_strobe_filter.patch`` on C's sources    caught
``no_lock_lost``           C            bench, ``lock_lost`` run          ``no_lock_lost.patch``                       caught
``lock_lost_without_locked`` C          bench, ``lock_lost`` run          ``lock_lost_without_locked.patch``           caught
``lock_lost_clear_wins``   C            bench, ``lock_lost`` run          ``lock_lost_clear_wins.patch``               caught
``lock_lost_on_every_fall`` C           bench, ``lock_lost`` run          ``lock_lost_on_every_fall.patch``            caught
``lock_lost_down_clear_stuck`` C        bench, ``lock_lost`` run          ``lock_lost_down_clear_stuck.patch``         caught
``moved_strap_c``          C            ``make grid-check-c``             one VDD met5 strap of C's DEF moved a track  caught
``changed_def_1_3``        C            ``make same-as-1.3``              one character of C's DEF changed             caught
``scaled_spef_net``        B, under C   ``make own-timing-table``         ``saturate_down_odd_carry_spread`` doubled   caught
                                                                          in B's own SPEF at ss, session rerun
========================== ============ ================================= ============================================ ==========

Sign-off's copy of the build leaves the folders under ``build/signoff``
empty, even where ``needs`` names a file in them. The own timing comparison
reads sign-off's timing reports and extraction of revisions A and B, so
``make own-timing-reports`` links those 12 files into
``build/uplink_sync_b/own_timing/signoff`` and the entry points the
comparison there. The links must be made after A's and B's sign-off, so the
entry stands in revision C's configuration, and ``signoff-c`` makes them and
the own sessions first.

Sign-off's bench has no ``strobe_filter`` run in revision C's list. The
``lock_lost`` run drives the same strobe steps in its ready window, and
without the filter it failed with ``handoff_valid without a strobe sampled
at edges 2040328 and 2040329``. The ``costas``, ``review2`` and ``workload``
runs failed on that copy too.

The lines that the bench faults printed, for revision B::

    pass broken_load_flag: caught by bench:run/test=saturate: BENCH FAIL: 6 check(s) failed in saturate,
        after: ERROR at 4492323.7 ns, cycle 367621: saturate at sample 183680 load STATUS (0x200) read
        0x00000002, expected 0x80000000 under mask 0x8000003c

and for revision C, with the first error of each::

    no_strobe_filter            handoff_valid without a strobe sampled at edges 2040328 and 2040329
    no_lock_lost                load lock_lost clear after a clear in the cycle of the loss (STATUS 0x00000014)
    lock_lost_clear_wins        load lock_lost clear after a clear in the cycle of the loss (STATUS 0x00000014)
    lock_lost_without_locked    down STATUS 0x0000005c once both channels are locked, lock_lost must read 0
    lock_lost_on_every_fall     load STATUS (0x200) read 0x00000044, expected 0x00000004 under mask 0x8000007c
    lock_lost_down_clear_stuck  down STATUS (0x100) read 0x00000054, expected 0x00000014 under mask 0x8000007c

Release 1.3's layouts
---------------------

``runs/release_1_3_layouts.sha256`` holds the hashes of the three
revisions' DEF and GDS and of B's and C's layout commands, written by
``scripts/layout_hashes.py`` on run 30's rebuild of release 1.3. Its lines for
revisions A and B equal those of release 1.2's list. ``make same-as-1.3
AS_BUILT=1`` on that build gave ``layout hashes: 8 same, 0 failed`` in 41 s,
and ``make same-as-1.3-fails`` failed the copy with C's DEF changed.

The runs
--------

``signoff run`` refuses ``--release`` together with ``--only`` (``SIGNOFF
ERROR: a release runs every check: drop --only``), and a run without
``--release`` plants only the entries without ``release = true``. Each
configuration was therefore run with ``--only faults -j 2``, which judged
the bench faults, and a trial copy of it outside the repository, holding only
the release entries with ``release = true`` taken out, was run the same way.
Times are wall clock on a shared machine.

============================== =============================== ========= =====================
configuration                  entries judged                  time      verdict of ``faults``
============================== =============================== ========= =====================
``uplink_sync``                none (both need a release)      1 s       not applicable
``uplink_sync`` trial          spare check                     58 s      PASS, 2 of 2
``uplink_sync_eco``            ``broken_load_flag``            884 s     PASS, 1 of 1
``uplink_sync_eco`` trial      grid, endpoints, 1.2            50 s      3 of 3 caught
``uplink_sync_c``              the six bench faults            2,309 s   PASS, 6 of 6
``uplink_sync_c`` trial        grid, 1.3                       62 s      PASS, 2 of 2
``uplink_sync_c`` trial        own timing                      49 s      PASS, 1 of 1
============================== =============================== ========= =====================

The first ``uplink_sync_eco`` trial also held the own timing entry, which
sign-off refused as an error (``the command fails without the fault``,
``build/signoff/uplink_sync/timing/func/ss_100C_1v60/sta.tsv is missing``).
That led to the links above. The entry was then tried alone from revision C's
configuration, where its comparison printed 33 ``FAIL`` lines, the worst
``FAIL spare_between_down_sdfrtp_1_0/D: own 0.154 ns, sign-off 0.505 ns in
func at ss, -351 ps``.

The ``uplink_sync`` trial ran when the same-layout fault of release 1.2 was
still in revision A's configuration (2 of 2, both caught). That entry now
stands in revision B's, and the ``uplink_sync_eco`` trial judged it there.

Each bench fault first runs the whole bench on a clean copy and then once
for each entry, about 7 min a run for revision B and 10 min for C, two at a
time.

The own timing comparison needs revision A's class sessions on its own
extraction and revision B's own endpoint sessions. The build held neither,
so ``make AS_BUILT=1 THREADS=1`` made them (390 s). ``make own-timing-table
AS_BUILT=1`` then gave ``own timing: 382 figures within 20 ps of sign-off's``
and a table equal to the committed one (also on the links), and ``make own-timing-check-fails
AS_BUILT=1`` passed.

Not covered
-----------

The power report's refusal of a thin activity file has no entry. The
ordinary report reads the workload's SAIF, which takes about 7 hours to
simulate and is not in the build, so the report cannot pass on a clean copy
first. ``make power-activity-check`` remains its only test.

No ``signoff run --release`` of a whole configuration was made, so the
release entries were judged only through the trial copies.

Run 35: release runs of release 1.5's parts
===========================================

In the build folder of run 34, ``signoff run signoff/NAME.toml --release
--out build/signoff_release/NAME`` ran for each revision, one after the
other: A at commit 498048f, B and C at ea2b4e6, which adds only documents. The
build folder was not empty: its layouts were rebuilt in run 34 to the hashes
of release 1.3, and its views were written there. The verdict lines::

    SIGNOFF PASS uplink_sync: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS uplink_sync_eco: 33 passed; not applicable: levels
    SIGNOFF FAIL uplink_sync_c (not signed off): 32 passed; failed: faults; not applicable: levels

``rebuilt`` passed 10 of 10 items in each revision: the abstract, the six
models, the two mode SDCs and the manifest, compared with the files kept in
``views/NAME/``. In A and B, ``faults`` caught every planted fault, the new
``model_hold_arc_optimistic`` among them (``FAIL buf_4 hold handoff_strobe
rise clk^: model``), and ``record`` passed against ``runs/signoff.csv``,
which did not change.

Revision C failed. Its ``faults`` caught 11 of its 12 entries, the new model
fault among them, but ``scaled_spef_net`` ended as an error::

    scaled_spef_net error the command fails without the fault: make: *** [Makefile:308: own-timing-table] Error 1
    own timing: build/uplink_sync/path_classes/func_slow.tsv is missing

The fault compares revision B's own timing with sign-off's, and its clean
copy reads revision A's path-class sessions. ``make signoff-c`` builds those
first, but these runs called ``signoff run`` directly, and this build folder
held no path-class sessions. With a sign-off failure of the project's own
making, C is not signed off by this run, and ``record`` was not reached.
Afterwards ``make`` built the missing sessions and revision B's own timing
(4 min), and the fault's clean command, ``make own-timing-table AS_BUILT=1``
with the fault's arguments, then passed (``own timing: 382 figures within
20 ps of sign-off's``). A release run of C needs 66 min, and none was made
again here.

=================================== ================= ================= =================
figure                              revision A        revision B        revision C
=================================== ================= ================= =================
verdict, checks passed              PASS, 32          PASS, 33          FAIL, 32
rebuilt, faults caught              10 of 10, 5 of 5  10 of 10, 7 of 7  10 of 10, 11 of 12
setup at ss                         +0.0589 ns        +0.0575 ns        +0.0569 ns
hold at ff                          +0.0706 ns        +0.0710 ns        +0.0710 ns
power on the workload, tt           55.25 mW          55.26 mW          55.27 mW
static IR drop                      0.171%            0.171%            0.171%
lines / branches covered            99.9% / 98.7%     99.9% / 98.7%     99.9% / 98.9%
mutants caught, all / control       27/30, 17/20      27/30, 17/20      27/30, 15/20
sign-off run time                   36 min            56 min            66 min
=================================== ================= ================= =================

Setup, hold, power, area and IR equal run 33's, as the layouts do. In C,
mutants 97 and 102 survived this time, where run 33 had set them aside, so
its control figure is 15 of 20 (the bar is 70%). Run 31 traced both to
proofs that end near sign-off's time limit.

Not done here: this is not a clean checkout with an empty build folder, no
``--record`` run was made, and revision C's release run was not repeated,
so release 1.5 is not declared by this run.

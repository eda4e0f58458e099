Release 1.3 from a clean checkout
=================================

A fresh clone of commit e565cc5, with ``build/`` a link to an empty folder
and the thread count at the Makefile's 4, ran ``make signoff
SIGNOFF_ARGS=--record`` in 84 min 26 s (5,066 s). Make built revision A from
synthesis to GDS with its spare cells, ran its own checks and its sign-off,
then made revision B on A's routed base and revision C on B's routed layout,
each by its patch, its synthesis and a metal-only ECO, each followed by its
own checks, the timing of its new endpoints on the own extraction and its
sign-off. ``make views`` then built the hand-off views of the three
revisions in the same folder, and ended 5,150 s after the start. A CI dry
run (34 min) and the gate-level workload run of run 29 shared the machine,
so the time is longer than run 27's 66 min. The verdict lines::

    SIGNOFF PASS uplink_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS uplink_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS uplink_sync_c: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of the three revisions from this run.
``runs/uplink_sync_c.png`` is revision C's layout picture from this run, and
``runs/uplink_sync_c_change.png`` (``make change-picture-c``) marks in red
the 26 spares that revision C took and in cyan its rerouted nets.

=================================== ================= ================= =================
figure                              revision A        revision B        revision C
=================================== ================= ================= =================
checks passed                       29                30                30
synthesized cells                   37,186            37,288            37,328
cell area, um2                      505,617           505,617           505,617
wire length, um                     2,041,503         2,061,210         2,064,885
power on the workload, tt           55.25 mW          55.26 mW          55.27 mW
setup at ss                         +0.0589 ns        +0.0575 ns        +0.0569 ns
hold at ff                          +0.0706 ns        +0.0710 ns        +0.0710 ns
static IR drop, VDD                 0.171%            0.171%            0.171%
``din0`` slew, worst                0.093 ns          0.093 ns          0.093 ns
lines / branches covered            99.9% / 98.5%     99.9% / 98.7%     99.9% / 98.9%
mutants caught, all / control       27/30, 17/20      27/30, 17/20      27/30, 15/20
testbench runs, simulator time      88 s              110 s             154 s
search per Doppler bin              31.001 ms         31.001 ms         31.001 ms
strobe to handoff word              3 cycles          3 cycles          4 cycles
pass-through bus                    2 cycles          2 cycles          2 cycles
cells added or moved (goal 200)                       0                 0
nets rerouted, sign-off's count                       630               63
=================================== ================= ================= =================

Revision C's strobe is sampled at two edges before the handoff takes it, so
the strobe-to-word figure is one cycle longer than A's and B's, within the
limit of 5. Sign-off's frozen check of revision C, against revision B's final
DEF, kept ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
``base_layers`` with no exception, and each read ``0 changes``. Its ``rtl``
and ``equiv`` checks proved revision C equal to revision B's RTL with both
patches.

The own checks passed in the same run for each revision. For revision C they
were the scan shift through revision A's 17 chains (9,223 flops, SCAN SHIFT
PASS), the four-state reset check of its RTL (no unknown output in 400
cycles), the equivalence of its final netlist with that RTL (EQUIVALENT,
exit 0), the SRAM pin slews, the power grid against revision A (41,850 VDD
and 41,696 VSS paths in each, none only in one) and the timing of its 10 new
endpoints on the own extraction, all positive. ``make test`` in the CI dry
run below saw the strobe filter and lock-loss runs fail on their copies.

The hand-off views were written one corner a session. The fast Liberty view
gives ``bus_out[0]`` a clock-to-output of 1.85 ns at the smallest load,
against 2.82 ns in the typical view and 5.22 ns in the slow one, so the fast
view carries the fast corner's latency.

A candidate at commit 5a274a2
-----------------------------

Run 27 was a clean checkout of commit 5a274a2 (66 min 14 s). It gave SIGNOFF
PASS for all three revisions with the same layouts as this run, but
sign-off's mutants check of revision C passed at 26 of 30 with one survivor
in revision C's own logic::

    2,all,survived,,".../register_file.sv:390: 'channel_write[ch] & (word == CHANNEL_STATUS)' stuck at 0 in 'channel_write[ch] & (word == CHANNEL_STATUS) & request_data[6]', in the logic of u_regs.u_file.lock_lost_q"

The lock_lost run set and cleared only the load channel's flag, so a
downlink clear that never acts went unseen. A copy of revision C's RTL with
the downlink's clear held off passed that run, and one with the load
channel's held off failed it. The run now lets the downlink lose lock too,
sees its flag alone set, kept by writes without bit 6 and cleared by 0x40,
and fails on the copy ``lock_lost_down_clear_stuck`` (commit 44437d0 and
after). In this run the mutant reads ``caught,test=lock_lost``.

Surviving mutants
-----------------

Revision A and B leave mutants 0, 6 and 18 of the draw over all modules and
91, 96 and 107 of the control draw. Revision C leaves the same six and also
97 and 102, which sign-off proved equivalent (97) or set aside by its rule
(102) on revision A's draw and set aside on B's. None of them is in revision
C's own logic. Run 30 works them through.

Revisions A and B against release 1.2
-------------------------------------

``make same-as-1.2`` on this build::

    same uplink_sync/6_final.def
    same uplink_sync/6_final.gds
    same uplink_sync_b/eco_plan.tcl
    same uplink_sync_b/6_final.def
    same uplink_sync_b/6_final.gds
    layout hashes: 5 same, 0 failed

The DEFs and revision B's layout commands are equal byte for byte, and the
GDS files equal once the dates in their library and cell headers are zeroed
(``scripts/layout_hashes.py``), since the stream writer stamps the time of
writing there. Revision A's final netlist is also byte for byte that of
release 1.2's clean build.

Revision C
----------

Revision C's ECO wrote the same layout commands and DEF as run 26, byte for
byte, so run 26's tables of spares, nets and slews hold for this layout. In
short, revision C took 26 spares and left 259: 10 in ``module_4`` (6 left),
4 in ``module_7`` (12 left), 6 in ``module_8`` (10 left), 2 in
``regs_request`` (14 left) and 4 in ``regs_response`` (5 left). Sign-off
counts 63 nets rerouted. The longest net that the change created is the
downlink's set, 517.7 um, at 0.49 ns of slew at ss, and the load channel's
set, 369.3 um, reads 1.11 ns against the 1.5 ns limit. The longest rerouted
wire is the read data net of ``response_data_q[6]``, 625.1 um.

New endpoints, on sign-off's parasitics of this run with the functional SDC,
one corner a session (``make endpoint-slack-c``), and on the own extraction
(``make eco-timing-c``):

=========================================================== ============= ========= ========= ========= =========
endpoint                                                    check         setup ss  setup ss  hold ff   hold ff
                                                                          sign-off  own       sign-off  own
=========================================================== ============= ========= ========= ========= =========
``spare_module_7_sdfrtp_1_0/D`` (load channel's flag)       register data +0.913    +0.913    +0.451    +0.451
``spare_module_8_sdfrtp_1_0/D`` (downlink's flag)           register data +1.703    +1.704    +0.430    +0.430
``u_regs.u_file.response_data_q[6]/D``                      register data +2.348    +2.349    +0.542    +0.542
``u_handoff.u_take_gate.u_gate/GATE``                       clock gating  +5.669    +5.670    +0.812    +0.812
``u_handoff.refused_q/D``                                   register data +7.003    +7.003    +0.348    +0.348
``u_handoff.snapshot_valid_q/D``                            register data +7.013    +7.013    +0.430    +0.430
``spare_module_4_sdfrtp_1_0/D`` (second strobe sample)      register data +9.602    +9.602    +0.329    +0.329
``u_handoff.index_q[3]/SCD``                                register data +9.867    +9.867    +0.416    +0.416
``u_align_down.u_correlator.sum_q[6]/SCD``                  register data +9.919    +9.919    +0.300    +0.300
``u_track.gen_channel[1].u_timebase.u_replica.g1_q[4]/SCD`` register data +10.311   +10.311   +0.243    +0.243
=========================================================== ============= ========= ========= ========= =========

The two timings agree within 1 ps on every new endpoint.

CI dry run
----------

``.ci/run`` on a clean clone of e565cc5 with an empty HOME gave ``tests: 20
passed, 0 failed`` in 2,041 s, against the CI limit of 10,800 s.

Not run or not met
------------------

* The testbench's runs take 88, 110 and 154 s in the simulator, over the
  40 s that sign-off aims at. Sign-off notes it and does not fail.
* ``make eco-repair-trial-c`` (run 26) forced the ECO's hold and antenna
  repairs in a folder of its own. That trial layout was not signed off.
* The load channel's set net (369.3 um, 1.11 ns) has no buffer at its near
  end, because ``module_4`` had one ``buf_4`` and the rule asks for both ends
  only above 500 um.

Run 37: the pending symbol end laid out in the three revisions
==============================================================

With ``persistence`` 2, the epoch that confirms a transition can move the
symbol phase and end a symbol at once. The transition detector sets the new
phase and its symbol end at the same edge, and the aligner's count of
symbols moves one edge later. The carry before that epoch did not start a
symbol under the old phase, so no window was open, and in the cycle between
the two edges ``CODE_STATE`` gave chip 0 of period 0 with the previous
symbol. Commit 50be37a takes the index one on also while a symbol end is
pending. The new ``code_state_phase`` run turns the carrier at the start of
the second tracked period and places a read in each core cycle from 1
before to 12 after the carry that ends the confirming period, on both
channels. On the previous RTL it failed one read on each channel::

    down CODE_STATE read 9 cycles from the carry: 0x00800000 (symbol 1, period 0, chip 0, fraction 0), the new period with the old symbol

On the repaired RTL both channels read the old count up to cycle 0, the old
phase from cycle 1 to 8 and the new count from cycle 9. The run takes 3.46
million cycles.

The change is in RTL that all three revisions share, so revision A was laid
out again from synthesis, and revisions B and C were made again by their
metal-only ECOs on the new base, at 4 threads, at commits 50be37a to
40a4641.

What the new layout met
=======================

On the first layout of the repaired RTL both change orders missed setup at
ss in the layout tool's own timing:

=========================================== ============================================ ==========================================
seen                                        cause                                        mend
=========================================== ============================================ ==========================================
C's lock-loss set -1.086 ns, 1.77 ns of     the lock flops and their ``o21ai_0``         a spare group of 18 cells round the lock
slew on a tapped ``nor2_1``                 next-state gates lay 200 um from the nearest flops, from which C's plan takes the
                                            module, so the copied next state hung on     next-state copy and the near repeater
                                            small gates over 200 um
B's saturation flags -0.060 ns              the chain of spares after the sum's top bit  the layout keeps the bank sum paths 4 ns
                                            takes about 2.8 ns, and the flag flop has a  inside the period, in place of 3 ns
                                            longer setup and is clocked up to 0.4 ns
                                            before the gated flops that start the path
=========================================== ============================================ ==========================================

A second layout with the 3.5 ns margin left B's flags at -0.010 ns, from a
flop clocked 0.41 ns after the flag. With both mends the own timing read:

=========================== ============ ============ ============
own timing, layout tool     A            B            C
=========================== ============ ============ ============
setup at ss                 +0.108 ns    +0.095 ns    +0.095 ns
hold at ff                  +0.054 ns    +0.056 ns    +0.056 ns
=========================== ============ ============ ============

Revision C now takes 26 spares (23 gates and buffers, 3 flops). Both
channels' set logic stands in the ``lock`` group, each next state rebuilt
from its ``o21ai_0``'s inputs, and each set net leaves through a ``buf_4`` of
that group: 638.6 um routed to ``module_8`` for the downlink and 502.0 um to
``module_7`` for the load channel. C's new endpoints read +1.479 ns of setup
at worst in the layout tool's own timing. The spare check passed with 546 spares in 18 groups.

Sign-off
========

``make signoff-a``, ``signoff-b`` and ``signoff-c`` with ``SIGNOFF_ARGS=--record``
ran in turn once the views were built and copied into ``views/NAME/``. The
verdict lines::

    SIGNOFF PASS uplink_sync: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS uplink_sync_eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS uplink_sync_c: 32 passed; not applicable: levels, record

=========================== ======================== ======================== ========================
figure, run 36 -> run 37    revision A               revision B               revision C
=========================== ======================== ======================== ========================
setup at ss                 +0.057 -> +0.042 ns      +0.055 -> +0.038 ns      +0.054 -> +0.037 ns
hold at ff                  +0.044 -> +0.048 ns      +0.044 -> +0.049 ns      +0.043 -> +0.049 ns
standard-cell area, um2     503,789 -> 506,119       503,789 -> 506,119       503,789 -> 506,119
wire length, um             2,070,239 -> 2,099,438   2,092,951 -> 2,120,375   2,096,850 -> 2,123,567
synthesized cells           37,219 -> 37,187         37,246 -> 37,404         37,614 -> 37,366
power on the workload, tt   55.3 -> 55.3 mW          55.3 -> 55.3 mW          55.3 -> 55.3 mW
static IR drop              0.173% -> 0.173%         0.174% -> 0.173%         0.174% -> 0.173%
mutants, all / control      27 of 30, 15 of 20       27 of 30, 16 of 20       27 of 30, 16 of 20
bench run time              96 -> 198 s              111 -> 160 s             164 -> 191 s
=========================== ======================== ======================== ========================

The cells grew by 2,330 um2, of which the lock group's spares take 90 um2.
The rest was not traced to its causes, and is most likely the repair for the
4 ns bank-sum margin. It leaves 103 um2 of the 506,222 um2 that sign-off
allows. The thinnest setup path is still a scan input timed in the
functional mode, ``scan_in[7]`` into a sum
register's ``SCD`` behind a ``buf_6`` and a ``buf_1`` hold cell. The bench
takes about twice as long with the new run, which sign-off notes.

``faults`` ran the entries not kept for a release: A caught 4 of 4, the new
``code_state_pending_end`` among them, B 2 of 2 and C 7 of 7.
``rebuilt`` compared the ten kept views of each revision with the ones just
built. In B and C, sign-off set mutant 102 aside by its rule and drew
another.

Around the sign-off runs, in the same build folder:

- ``make model-check``: all 18 models agree with the flat netlist within
  0.3 ps, and none is more than 0.2 ps optimistic
  (``34_model_check_table.rst``, written again).
- ``make integration-trial`` for each revision: 375 of 375 pins routed out
  with no violation, 174 of 174 strap ends joined, no unconnected supply
  node, 0 DRC violations, and with balanced clocks functional setup +3.841,
  +3.775 and +3.773 ns at ss, hold +0.047, +0.048 and +0.048 ns at ff, and
  ``scan_en`` setup +19.719, +19.716 and +19.712 ns at ss in the shift mode.
- ``make own-timing-table`` (written to the build folder): 108 class figures
  of A and 274 new-endpoint figures of B against sign-off's reports, the
  largest difference 0.5 ps.
- ``make endpoint-slack-b``: B's 133 new endpoints on sign-off's
  parasitics, worst setup +1.099 ns at ss and hold +0.259 ns at ff.
- ``make endpoint-slack-c``: C's 10 new endpoints on sign-off's parasitics,
  worst setup +2.555 ns and hold +0.214 ns, within 1 ps of the own session.
- ``make spef-check``: each view SPEF equal to sign-off's extraction, +0.0000%
  in total and on the 500 largest nets, 9 of 9 layouts and corners.
- Clean clones passed ``.ci/run`` with an empty HOME, 22 of 22: 40a4641 in
  1,460 s while the views were built beside it, and f598e7c in 1,035 s while
  C's sign-off ran.

Not done
========

No ``--release`` run was made, so the faults kept for a release did not run
on these layouts. The output readings of the scan ports, the pin-load range
of the models, the power report on the workload and ``make
eco-repair-trial-c`` were not made again. The
``code_state_phase`` run covers a phase move from 0 to 1 at the first
symbol with ``persistence`` 2 only, and does not read the handoff word.

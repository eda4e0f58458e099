Run 36: the CODE_STATE repair laid out in the three revisions
=============================================================

``CODE_STATE`` took the count's chip, fraction and parity, which move at the
code NCO carry, and the aligner's symbol index, which moves one cycle after
the epoch that ends the symbol. A read in the cycles just after the carry
that starts a symbol mixed the two. Commit f6021fc moves the handoff's
correction into the aligner, makes it hold whenever the channel tracks, and
feeds both the handoff snapshot and ``CODE_STATE`` from it. The new
``code_state`` run reads ``CODE_STATE`` in each core cycle from 9 before to
10 after the carry on both channels. On the previous RTL it failed 18 reads,
cycles +1 to +9 on each channel::

    down CODE_STATE read 1 cycles from the carry gave 0x06000000 (symbol 12, period 0, chip 0, fraction 0)

On the repaired RTL it passes, in 33 s of simulation.

The change is in RTL that all three revisions share, so revision A was laid
out again from synthesis, and revisions B and C were made again by their
metal-only ECOs on the new base. The build folder started empty, at 4
threads, at commits f6021fc to 792836f.

What the new layout met
=======================

The flow and the ECO plans had been run only on release 1.3's placement.
Five faults showed up on the new one, each found in a report and mended at
its cause before the next run:

=========================================== ============================================ ==========================================
seen                                        cause                                        mend
=========================================== ============================================ ==========================================
C's plan stopped: the downlink lock flop's  synthesis now maps it to an ``a32o_1``       a gate with an output stage is tapped at
next state is no ``o21ai``                                                               the flop's D net, an ``o21ai`` is rebuilt
C's load set net, 662 um from a spare       both lock flops sit beside ``module_3``,     a buffer of the module that splits the net
``nand2_1``, 2.43 ns of slew                whose one ``buf_4`` the downlink's set took  most evenly on the way (``module_4``)
spare check: two spare flops on the         the nearest flop with a reset was one of     every spare flop takes the reset that most
port-buffered ``rst_n``                     the reset synchronizer's                     ``clk`` flops take
tree stage stopped on an odd count of       a ``bufinv_8`` in a scan link read as a      the tree stage and the spare check know
inverters, spare check saw a broken chain   buffer, a ``bufbuf_16`` not read at all      ``bufinv`` and ``bufbuf``
setup -0.186 ns at ss on seven scan inputs  a ``dlygate4sd1_1`` hold cell (0.58 ns at    such a cell becomes a ``buf_1`` where 0.06
in the functional mode                      ss) on each port path, first flops clocked   ns of estimated hold stays, seven of seven
                                            up to 0.5 ns before the mean arrival
C's relief buffer 368 um from its driver,   the nearest free ``buf_4`` was that far      relief takes a buffer within 150 um only
1.62 ns of slew
=========================================== ============================================ ==========================================

The estimates at the routing stage read the scan input endpoints' hold
0.05 ns below their extracted values (0.138 against 0.186 ns on
``scan_in[14]``), which sets the 0.06 ns. After the mends the layout tool's
own timing read setup +0.052 ns and hold +0.053 ns, and both ECOs' electrical
reports were clean.

Sign-off
========

``signoff run signoff/NAME.toml --record`` ran for each revision in turn once
its views were built and copied into ``views/NAME/``. The verdict lines::

    SIGNOFF PASS uplink_sync: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS uplink_sync_eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS uplink_sync_c: 32 passed; not applicable: levels, record

=========================== ======================== ======================== ========================
figure, run 33 -> run 36    revision A               revision B               revision C
=========================== ======================== ======================== ========================
setup at ss                 +0.059 -> +0.057 ns      +0.058 -> +0.055 ns      +0.057 -> +0.054 ns
hold at ff                  +0.071 -> +0.044 ns      +0.071 -> +0.044 ns      +0.071 -> +0.043 ns
standard-cell area, um2     505,617 -> 503,789       505,617 -> 503,789       505,617 -> 503,789
wire length, um             2,041,503 -> 2,070,239   2,061,207 -> 2,092,951   2,064,885 -> 2,096,850
synthesized cells           37,186 -> 37,219         37,288 -> 37,246         37,328 -> 37,614
power on the workload, tt   55.3 -> 55.3 mW          55.3 -> 55.3 mW          55.3 -> 55.3 mW
static IR drop              0.171% -> 0.173%         0.171% -> 0.174%         0.171% -> 0.174%
mutants, all / control      27 of 30, 15 of 20       27 of 30, 16 of 20       27 of 30, 16 of 20
bench run time              96 s                     111 s                    164 s
=========================== ======================== ======================== ========================

``faults`` ran the entries not kept for a release: A caught 3 of 3, the new
``code_state_raw_index`` among them (the ``code_state`` run failed 18
checks), B 2 of 2 and C 7 of 7. ``rebuilt`` compared the ten kept views of each
revision with the ones just built.

Mutants 97 and 102 survived in A as well as in C. Run 31 traced both to
proofs that end near sign-off's time limit, and this run shared the machine
with the view builds and the model check.

``make model-check`` on the new views: all 18 models agree with the flat
netlist within 0.2 ps, and none is more than 0.2 ps optimistic
(``34_model_check_table.rst``, written again). ``make integration-trial``
for each revision: 375 of 375 pins routed out with no violation, 174 of 174
strap ends joined, no unconnected supply node, 0 DRC violations, and with
balanced clocks functional setup +4.131, +4.071 and +4.067 ns at ss, hold
+0.054, +0.053 and +0.052 ns at ff, and ``scan_en`` setup +21.003, +20.999
and +20.987 ns at ss in the shift mode. A clean clone of 792836f passed
``.ci/run`` with an empty HOME, 22 of 22, in 948 s, while sign-off and the
view builds shared the machine.

After the sign-off runs, ``make spef-check`` found each view SPEF equal to
sign-off's extraction (+0.0000% in total and on the 500 largest nets, 9 of
9 layouts and corners). The own timing table, written to the build folder
rather than over run 25's, compared 382 figures (A's classes and B's
endpoints) with sign-off's reports, the largest difference 0.5 ps.
``make endpoint-slack-b`` timed B's 133 new endpoints on sign-off's
parasitics: worst setup +0.529 ns at ss, hold +0.203 ns at ff. ``make endpoint-slack-c`` timed C's 10 new endpoints the same way: worst setup +1.199 ns, hold +0.155 ns, within 3 ps of the own session.
``make eco-repair-trial-c`` took one spare delay cell and one spare diode on
C's plan with no DRC or antenna fault, and its netlist proved equal to the
RTL.

Not done
========

No ``--release`` run was made, so the faults kept for a release (the edited
views, the own checks' planted faults) did not run on these layouts. The
output readings of the scan ports, the pin-load range of the models and the
power report on the workload were not made again. ``make same-as-1.2`` and ``make same-as-1.3`` fail on these
layouts by design, and their faults left sign-off.

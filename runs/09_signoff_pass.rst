Sign-off pass at the frozen outline
===================================

``make signoff SIGNOFF_ARGS=--record`` on commit 0a83822 ("Repair antennas
on the detailed routes as well") rebuilt the layout from the routing stage
(1 min 1 s, 4 threads), ran the own checks and then the whole sign-off in
14 min 12 s. The scan shift simulation delivered every pattern through the
17 chains (9,210 flops), the four-state reset check saw no unknown output in
400 cycles after reset, and the floorplan check found no failure. The
report's verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  antenna      1 of 1 items passed
    PASS  corners      12 of 12 items passed, 163 s
    PASS  slack        45 of 45 items passed, 164 s
    PASS  bench        14 of 14 items passed, 231 s
    PASS  routing      6 of 6 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  macros       11 of 11 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 314 s
    PASS  sdc          21 of 21 items passed, 314 s
    PASS  lvs          11 of 11 items passed, 469 s
    PASS  rtl          7 of 7 items passed, 604 s
    PASS  gatesim      20 of 20 items passed, 637 s
    PASS  power        4 of 4 items passed, 710 s
    PASS  ir           2 of 2 items passed, 750 s
    PASS  drc          3 of 3 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 841 s
    SIGNOFF PASS uplink_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the recorded figures of this run.

================================= ============ ============
figure                            run 06       run 09
================================= ============ ============
die                               2,394.76 um  2,394.76 um
synthesized cells                 38,159       38,184
setup slack, ss, both modes       +0.105 ns    +0.105 ns
hold slack, ff, both modes        +0.094 ns    +0.078 ns
bank sum paths, ss                3.46 ns      3.57 ns
clock skew / latency              0.186 / 3.70 0.191 / 3.49
static IR drop                    0.226%       0.236% (4.25 mV)
power, workload                   74.9 mW      75.0 mW
cell area                         498,698 um2  498,335 um2
placed density, highest bin       71.2%        67.7%
coverage, lines / branches        98.6%        98.5% / 98.0%
mutants, all / control            27 / 15      27 / 15
================================= ============ ============

The worst setup path at ss runs from ``scan_in[7]`` into the ``SCD`` pin of
a code phase flop, and the worst hold path at ff from ``scan_in[8]``. The
paths through the SRAMs are timed on their typical view with a 10% derate,
and power and drop rest on that view and the 5 mW given to each macro, so
those figures are estimates. The testbench's runs took 55 s together, over
the 40 s that sign-off aims at.

The mutants that survived are 0, 3 and 16 of the draw over all modules and
90, 91, 98, 99 and 109 of the control draw. The placed
density still reaches 67.7% in a 60 um bin, with 151 of 295 bins over 60%,
and stays open in ``signoff/pending``.

Sign-off pass
=============

``make signoff SIGNOFF_ARGS=--record`` on commit 167a68d ("Catch four more
mutants, record the second full sign-off, and close the bank sum margin"),
with the layout of run 05 up to date: the scan shift simulation (17 chains,
9,186 flops), the four-state reset check and the floorplan check passed, and
the whole sign-off (about 15 min) gave SIGNOFF PASS. ``runs/signoff.csv``
holds its figures, which equal run 05's. The same commit, cloned afresh and
run through ``.ci/run`` with an empty home folder, ended ``tests: 8 passed,
0 failed`` in 11 min.

The report's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  crossings    10 of 10 items passed, 83 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  macros       11 of 11 items passed, 177 s
    PASS  bench        14 of 14 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  electrical   19 of 19 items passed, 287 s
    PASS  corners      12 of 12 items passed, 289 s
    PASS  slack        45 of 45 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  exceptions   3 of 3 items passed, 472 s
    PASS  constrained  19 of 19 items passed, 472 s
    PASS  clocks       16 of 16 items passed, 472 s
    PASS  sdc          21 of 21 items passed, 472 s
    PASS  lvs          11 of 11 items passed, 633 s
    PASS  gatesim      20 of 20 items passed, 730 s
    PASS  rtl          7 of 7 items passed, 804 s
    PASS  power        4 of 4 items passed, 843 s
    PASS  drc          3 of 3 items passed, 870 s
    PASS  ir           2 of 2 items passed, 877 s
    PASS  mutants      2 of 2 items passed, 937 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uplink_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are those of run 05: setup slack +0.105 ns and hold slack
+0.094 ns at the worst corners of both modes, 0.226% static drop, 74.9 mW on
the workload, 38,159 synthesized cells and 498,698 um2 of placed cells.
Power and drop rest on the SRAMs' typical view and the 5 mW given to each
macro, and the paths through the SRAMs are timed on that view with a 10%
derate, so those figures are estimates.

The testbench's ten runs took 63 s together, over the 40 s that sign-off
aims at (it notes that longer runs make gate simulation and mutants slow).
The workload's full sweep of both channels and the three scenarios that wait
for alignment take most of it. The surviving mutants 0, 3 and 16 change
nothing at the pins, as run 05 explains.

Not judged by sign-off and still open, as ``signoff/pending`` lists: the
placed density (up to 71.2% in a 60 um bin), the handoff's symbol field in a
window of a few cycles at a symbol boundary, and the locked planned size of
76,000 cells against the 38,000 of the requirements.

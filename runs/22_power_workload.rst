Power report on the workload, releases 1.0 and 1.1
==================================================

``make power-report`` ran to the end on the workload for both releases,
from a clone of commit 5df329f with the thread count at 2. The layouts
were release 1.0's revision A (run 15) and release 1.1's revision A (run 19,
the same netlist as run 20's, byte for byte). Each ran as::

    make power-report THREADS=2 POWER_DB=.../uplink_sync/6_final.odb \
        POWER_NETLIST=.../uplink_sync/6_final.v POWER_DIR=...

The two gate-level workload runs with the SAIF dump ran side by side, and
each ended with BENCH PASS: 1.0's took 4 h 38 min and 1.1's 4 h 22 min, over the 3.7 h estimated from the
registers run. ``22_power_workload_1_0.tsv`` and
``22_power_workload_1_1.tsv`` are the tables that
``scripts/power_table.py`` wrote (generated files, with the generator named
in their header). They split the power by unit, SRAM and clock-gate domain.
100.00% of the pins were annotated from the workload's activity in both.

=================== ============ ============
mW, tt, workload    1.0          1.1
=================== ============ ============
Liberty total       40.557       20.597
fixed SRAM power    35.000       35.000
total               75.557       55.597
sign-off's total    75.281       55.432
=================== ============ ============

The totals are 0.3% over sign-off's. This report extracts the wires with the
kit's nominal rules, while sign-off uses its own extraction.
By unit, 1.1 against 1.0: the search units 7.09 to 2.36 mW each, the
message store 2.81 to 0.48, the aligners 1.75 to 0.19 each, ``u_track``
2.39 to 1.51, the front ends 1.87 and 1.84 to 1.23 and 1.32, ``u_regs``
1.32 to 0.37, ``u_handoff`` 0.88 to 0.14, and the clock tree 8.35 to
7.05 mW. ``u_bus_pipe`` stays at 3.4 mW: its two register stages move
the transmit bus in every cycle.

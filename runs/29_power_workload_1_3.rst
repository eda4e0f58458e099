Power report on the workload, releases 1.2 and 1.3
==================================================

``make power-report`` ran to the end on revision A's layout of commit
8e35635, with the Makefile's thread count of 4. That layout is the one that
releases 1.2 and 1.3 ship: its DEF and GDS match release 1.2's hashes
(``make same-as-1.2``) and its final netlist is byte for byte that of run
28's clean build. The power scripts are those of release 1.1's report
(run 22), unchanged since.

The gate-level workload run with the SAIF dump ended with BENCH PASS after
6 h 48 min in the simulator, with the figures of the RTL runs (31.001 ms per
bin, 3 cycles from strobe to word, a 2-cycle bus). ``29_power_workload_1_3.tsv``
is the table that ``scripts/power_table.py`` wrote (a generated file, with
the generator named in its header). 164,281 of 164,283 pins were annotated
from the workload's activity.

=================== ============ ============
mW, tt, workload    1.1          1.2 and 1.3
=================== ============ ============
Liberty total       20.597       20.424
fixed SRAM power    35.000       35.000
total               55.597       55.424
sign-off's total    55.432       55.252
=================== ============ ============

The total is 0.3% over sign-off's, as in run 22, because this report extracts
the wires with the kit's nominal rules while sign-off uses its own
extraction. Against release 1.1, the clock tree takes 6.89 mW instead of
7.05 mW (700 clock cells instead of 862), and ``u_handoff`` 0.127 mW instead
of 0.141 mW. Every other unit is within 0.04 mW. The 528 spare cells of
revision A take 0.050 mW together. Revision B's and C's layouts differ from
A's only in wires, so their figures were not measured this way. Sign-off
gives them 55.26 and 55.27 mW (run 28).

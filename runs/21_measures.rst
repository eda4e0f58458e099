Power measures of release 1.1 one at a time
============================================

Run 18 compared release 1.0 with the layout of all the measures together, so
the clock tree's saving was not split between them. In this run, two
intermediate commits were each laid out on their own, from a fresh clone
with an empty ``build/`` and the Makefile's 4 threads: ``make finish``, then
``signoff run signoff/uplink_sync.toml --only parasitics,power,timing`` in
that clone's own build folder, then ``make path-classes`` on sign-off's
parasitics.

* **SRAM gates**, commit 973b4e2: release 1.0 with each SRAM's port-0 clock
  through a clock gate opened by its select, on 1.0's floorplan and flow.
* **and register gates**, commit 17c449f: the above, the RTL register clock
  gates, each SRAM's gate placed at its ``clk0`` pin and the rebased patch.
* **1.1**, run 20's layout of commit 2024211, which adds the read capture's
  clock gate, the density target and spreading, the scan chain ends near the
  mean clock arrival and the size-8 scan-input repeaters.

Release 1.0 is run 15's layout. ``scripts/measure_power_table.py`` made
``21_measures_power_table.rst`` from the four sign-off folders' report.json
and ``power/instances.tsv``. Its lines by unit sum the cells by the unit in
their own name, since sign-off's instance list carries no connectivity, so
the flattened logic without a unit in its name stands on a line of its own.
``make power-report`` gives the full attribution. The script stops when the
instances and the fixed SRAM power do not add up to the report's total
within 1%. It did so on a copy of the first run's report with the total
doubled (``the instances add up to 25.564 mW and the fixed SRAM power to
35.000 mW, but the report gives 121.129 mW``), and on a missing folder.

Power on the workload at tt, from sign-off
------------------------------------------

========================== ======== ========== ============== ========
part (mW)                  1.0      SRAM gates and register   1.1
                                                gates
========================== ======== ========== ============== ========
SRAMs, Liberty and fixed   49.48    35.11      35.11          35.11
sequential                 13.13    13.12      9.76           9.23
clock network              8.24     7.90       7.00           7.16
combinational              4.43     4.43       3.91           3.93
total                      75.28    60.56      55.79          55.43
========================== ======== ========== ============== ========

* The SRAM gates alone saved 14.72 mW. 14.37 mW of that is the SRAMs'
  Liberty power (14.48 to 0.11 mW), and 0.34 mW is the clock network.
* The register gates then saved 4.78 mW. The flops took 3.37 mW of it
  (``u_track`` 2.18 to 1.29, ``u_regs`` 1.31 to 0.37, ``u_handoff`` 0.88
  to 0.12, the front ends 1.09 to 0.78 each), the clock network 0.90 mW
  and the combinational logic 0.51 mW.
* The rest of 1.1 saved 0.35 mW. The search units fell from 2.49 to
  2.29 mW each once the read capture took a gated clock, and the message
  store and aligners by 0.07 and 0.02 mW. The clock network rose by
  0.16 mW with the spread placement.

Timing classes
--------------

``21_path_classes_sram_gates.rst`` and ``21_path_classes_register_gates.rst``
are ``make path-classes``'s tables of the two intermediate layouts. Release
1.0's table is ``11_path_classes_table.rst`` (run 15's layout) and 1.1's is
``18_path_classes_table.rst`` (the same layout as run 20). The classes that
the release targets name, slack in ns at ss:

=============================== ====== ========== ============== ======
class                           1.0    SRAM gates and register   1.1
                                                  gates
=============================== ====== ========== ============== ======
half-cycle SRAM read capture    3.406  3.432      1.804          3.909
bank read-modify-write sum      3.487  3.105      3.502          3.746
carrier NCO accumulate          0.889  0.563      0.868          0.864
SRAM address and control        4.168  4.363      3.561          3.600
scan inputs                     0.113  0.026      0.183          0.010
scan outputs                    0.130  0.130      0.097          0.164
=============================== ====== ========== ============== ======

The second layout missed the 3 ns target on the half-cycle read
(+1.804 ns): the read capture then loaded through a hold multiplexer behind
the gated clock, and 1.1 clocks it through a gate opened by the pending
read. The carrier NCO stays a single-cycle path in every layout.

Sign-off's figures of the two intermediate layouts: setup +0.025 and
+0.183 ns, hold +0.098 and +0.072 ns, clock skew 0.184 and 0.311 ns. The
second layout failed one item that this run checked, ``port_buffers``, with
``scan_en`` meeting logic without a buffer. The first passed every check
that this run ran. Neither is a release, and neither ran the whole of
sign-off.

Power of revision A by unit, SRAM and clock-gate domain
=======================================================

``make power-report`` splits the block's power at the typical corner
(tt_025C_1v80) by unit, by SRAM instance and by clock-gate domain. It runs in
two steps. The simulator first runs the testbench's workload on the final
netlist with the kit's cell models and the testbench's SRAM cycle models, and
dumps the switching of every cell pin as SAIF. ``scripts/power_report.tcl``
then opens the routed database with the typical Liberty of the cells and the
SRAMs' typical views, reads the func-mode constraints, extracts the wires with
the kit's nominal rules, reads the SAIF and writes the power of every
instance. ``scripts/power_table.py`` adds the instances up into the tables
below. The same rules serve revision B as ``make power-report-b``, with its
own database, netlist and patched testbench.

The report stops with an error when the activity file is missing, when it is
not SAIF, or when it gives activity to fewer than 95% of the pins, because
the other pins would then fall back to a default activity that says nothing
about the workload. ``make power-activity-check`` runs all three cases on the
placed database, which ``make test`` builds anyway, and each one failed as it
should. The messages of our own script were::

    power: activity file build/uplink_sync/power_check/none.saif is missing or empty
    power: only 0.00% of the pins are annotated from tests/cases/power_few_pins.saif, under 95%

The SAIF reader itself refused the file of plain text before any pin was
counted. ``scripts/power_table.py`` also fails when the instances do not
add up to the group totals within 1%. It did so on a copy of the group totals
with the total doubled (``the instances add up to 40.436 mW, report_power
gives 80.800 mW``).

Cells are put into units by one rule. A cell belongs to the unit in its own
name (``u_NAME.``), else to the unit in its output net's name, else to the
unit that most of its loads belong to by this same rule, so that it ends with
the unit of the registers and macros it drives. A cell that drives only ports
takes the unit of its drivers. Clock buffers and inverters make up the clock
tree line, and cells without an output (fill, tap, decap and antenna diodes)
the physical line. The sums by kind match the report's own groups to 0.02 mW
(sequential 13.089 against 13.100, combinational 4.482 against 4.480, clock
8.383 against 8.380, SRAMs 14.482 against 14.500 mW).

The workload run did not finish
-------------------------------

The figures below are **not** the workload's, because the gate-level
workload with a SAIF dump did not finish. The simulator builds this testbench
on the routed netlist in its slower general form, and the dump slows it about
18 times more. The registers run of the testbench (247,486 cycles) took 36 s
without the dump and between 647 and 707 s with it, on one thread, so the
workload (61 ms of simulated time, about 5.0 million cycles) should take about
3.7 hours. The first run of ``make power-report`` was ended from outside after
3 h 36 min, before the testbench's ``$finish``, and left no SAIF (``make: ***
[...workload.saif] Terminated``). Sign-off's own gate-level workload took
469 s without any dump.

We tried three ways round it, and none was faster:

* a trace depth that leaves out the cells' pins (the netlist's 45,791 nets
  alone, against 308,551 traced signals in all) was still running after
  11 min 48 s on the registers run when we stopped it, so the cost is not in
  the number of signals,
* a testbench wrapper that counts each net's changes in the simulation and
  writes the SAIF itself took 18 min 8 s on the registers run,
* Verilator, which sign-off uses for the testbench, stops with an internal
  error on this testbench as soon as SAIF tracing is turned on, with and
  without tracing restricted to the design's scope.

The tables therefore come from the registers run, which does start the
search and the front ends but leaves the tracking and aligner gates almost
closed. They show that the whole chain works on the release layout, and give
its annotation (167,352 of 167,354 pins, 100.00%). The workload's table still
has to be made with ``make power-report``, which takes about 3.7 hours on one
core.

Command
-------

The database and netlist are those of release 1.0's revision A, read where
they lie. The workload's command was::

    make power-report POWER_DB=/var/cache/uplink_sync/build/uplink_sync/6_final.odb \
        POWER_NETLIST=/var/cache/uplink_sync/build/uplink_sync/6_final.v

The registers run's SAIF came from an earlier build of the same bench, which
differed only in the wrapper's name (``power_trace_tb``) and in how unknown
start values were set, run with ``+test=registers``. Its report ran
``scripts/power_report.tcl`` and ``scripts/power_table.py`` with the settings
of the ``power_report`` macro of the Makefile and the scope
``power_trace_tb/bench/dut``, in about 6 s. Its table is
``runs/16_power_registers_run.tsv``.

Totals against sign-off
-----------------------

The SRAMs' Liberty power is their typical view's, so every SRAM figure here
is an estimate. Sign-off adds a fixed 5 mW for each SRAM instance on top of
the Liberty power (the limits' ``[power] macro_mw``), 35 mW for the seven.
That part moves with no design change.

================== ====================== =======================
part (mW)          registers run, here    sign-off, workload
================== ====================== =======================
sequential         13.09                  13.13
clock network      8.38                   8.24
combinational      4.48                   4.43
SRAMs, Liberty     14.48                  14.48
SRAMs, fixed       35.00                  35.00
leakage (in all)   0.11                   0.11
total              75.44                  75.28
================== ====================== =======================

The totals differ by 0.16 mW (0.2%). The SRAMs agree to 0.01 mW (2.278 mW
for each 512x32 and 1.546 mW for each 1024x8), and almost all of their power
is internal. The cell groups differ by 0.04 to 0.14 mW. Part of that is the
activity, which comes from another run, and part the wires, which we extract
with the kit's nominal rules while sign-off uses its own extraction. The near
match does not make the registers run a stand-in for the workload. Most of
the cells' power is in the clock tree and in the registers on ungated leaves,
which switch in every run, while the tracking and aligner domains that the
workload opens are almost idle here.

Units
-----

Registers run, mW. Sequential, combinational, clock network and SRAM add up to
the total, and so do internal, switching and leakage.

================= ======= ====== ===== ===== ====== ======== ========= ======= ======
unit              cells   seq.   comb. clock SRAM   internal switching leakage total
================= ======= ====== ===== ===== ====== ======== ========= ======= ======
u_search_load     12,613  2.512  0.110 0.014 4.556  7.063    0.093     0.036   7.192
u_search_down     12,663  2.359  0.054 0.013 4.556  6.900    0.046     0.036   6.981
u_bus_pipe        751     0.783  2.600 0.000 0.000  0.928    2.455     0.000   3.383
u_msg_store       786     0.527  0.000 0.000 2.278  2.787    0.000     0.018   2.805
u_track           5,314   2.130  0.192 0.002 0.000  2.134    0.191     0.000   2.324
u_front_down      1,515   1.055  0.760 0.012 0.000  1.137    0.690     0.000   1.827
u_front_load      1,569   1.093  0.689 0.009 0.000  1.133    0.658     0.000   1.791
u_align_load      2,132   0.203  0.000 0.002 1.546  1.742    0.000     0.010   1.751
u_align_down      2,104   0.203  0.000 0.002 1.546  1.742    0.000     0.010   1.751
u_regs            1,997   1.325  0.048 0.000 0.000  1.324    0.049     0.000   1.374
u_handoff         1,178   0.880  0.003 0.000 0.000  0.880    0.002     0.000   0.883
u_core_reset_sync 3       0.008  0.000 0.000 0.000  0.008    0.000     0.000   0.008
u_apb_reset_sync  6       0.005  0.000 0.000 0.000  0.005    0.000     0.000   0.005
clock tree        684     0.000  0.000 8.329 0.000  3.311    5.018     0.000   8.329
top               4       0.007  0.026 0.000 0.000  0.009    0.024     0.000   0.033
physical cells    89,384  0.000  0.000 0.000 0.000  0.000    0.000     0.000   0.000
all               132,703 13.089 4.482 8.383 14.482 31.102   9.227     0.108   40.436
================= ======= ====== ===== ===== ====== ======== ========= ======= ======

The clock network of a unit is its clock gates. The tree buffers behind the
gates are on the clock tree line, and the domain table gives them by gate.
``u_bus_pipe`` draws 2.6 mW of switching in its input and output buffers,
because the testbench drives random words on the 68-bit bus in every cycle.

SRAMs
-----

===================================== ===================================== ======== ========= ======= ======= =====
instance                              view                                  internal switching leakage Liberty fixed
===================================== ===================================== ======== ========= ======= ======= =====
``u_search_load.u_bank_even.u_macro`` ``sky130_sram_2kbyte_1rw1r_32x512_8`` 2.260    0.000     0.018   2.278   5.0
``u_search_load.u_bank_odd.u_macro``  ``sky130_sram_2kbyte_1rw1r_32x512_8`` 2.260    0.000     0.018   2.278   5.0
``u_search_down.u_bank_even.u_macro`` ``sky130_sram_2kbyte_1rw1r_32x512_8`` 2.260    0.000     0.018   2.278   5.0
``u_search_down.u_bank_odd.u_macro``  ``sky130_sram_2kbyte_1rw1r_32x512_8`` 2.260    0.000     0.018   2.278   5.0
``u_msg_store.u_store.u_macro``       ``sky130_sram_2kbyte_1rw1r_32x512_8`` 2.260    0.000     0.018   2.278   5.0
``u_align_load.u_history.u_macro``    ``sky130_sram_1kbyte_1rw1r_8x1024_8`` 1.537    0.000     0.010   1.546   5.0
``u_align_down.u_history.u_macro``    ``sky130_sram_1kbyte_1rw1r_8x1024_8`` 1.537    0.000     0.010   1.546   5.0
===================================== ===================================== ======== ========= ======= ======= =====

Clock-gate domains
------------------

Each gate is a ``sky130_fd_sc_hd__sdlclkp_4``. A domain holds the gate, the
tree buffers behind it and the registers it clocks, with the registers' whole
power. The ungated rows hold the rest of each clock, with the SRAMs, which
are all on ungated leaves of ``clk``. Combinational logic is in no domain, so
the rows do not add up to the block.

==================================================== ===== ======= ===== ========= ====== ===== ====== ======
domain                                               gate  buffers mW    registers mW     SRAMs mW     total
==================================================== ===== ======= ===== ========= ====== ===== ====== ======
``u_align_down.u_clock_gate.u_gate``                 0.002 22      0.000 286       0.000  0     0.000  0.002
``u_align_load.u_clock_gate.u_gate``                 0.002 33      0.000 286       0.000  0     0.000  0.002
``u_front_down.u_clock_gate.u_gate``                 0.012 16      0.447 238       0.986  0     0.000  1.444
``u_front_load.u_clock_gate.u_gate``                 0.009 12      0.485 238       1.024  0     0.000  1.519
``u_search_down.gen_group[0].u_group.u_gate.u_gate`` 0.003 45      0.017 576       0.035  0     0.000  0.054
``u_search_down.gen_group[1].u_group.u_gate.u_gate`` 0.002 31      0.018 576       0.035  0     0.000  0.056
``u_search_down.gen_group[2].u_group.u_gate.u_gate`` 0.003 50      0.018 576       0.035  0     0.000  0.055
``u_search_down.gen_group[3].u_group.u_gate.u_gate`` 0.003 31      0.018 576       0.035  0     0.000  0.056
``u_search_down.gen_group[4].u_group.u_gate.u_gate`` 0.003 8       0.005 156       0.010  0     0.000  0.018
``u_search_load.gen_group[0].u_group.u_gate.u_gate`` 0.003 54      0.036 576       0.070  0     0.000  0.109
``u_search_load.gen_group[1].u_group.u_gate.u_gate`` 0.003 29      0.035 576       0.070  0     0.000  0.108
``u_search_load.gen_group[2].u_group.u_gate.u_gate`` 0.003 31      0.036 576       0.070  0     0.000  0.108
``u_search_load.gen_group[3].u_group.u_gate.u_gate`` 0.003 50      0.037 576       0.070  0     0.000  0.109
``u_search_load.gen_group[4].u_group.u_gate.u_gate`` 0.003 8       0.010 156       0.020  0     0.000  0.032
``u_track.u_correlator_gate.u_gate``                 0.002 27      0.000 314       0.000  0     0.000  0.002
``clk``, ungated                                     0.000 226     6.971 2,792     10.331 7     14.482 31.784
``pclk``, ungated                                    0.000 11      0.196 136       0.301  0     0.000  0.497
==================================================== ===== ======= ===== ========= ====== ===== ====== ======

Each mW column gives the power of the count to its left. The ungated part of
``clk`` carries most of the cells' power, 6.97 mW in its tree and 10.33 mW in
its registers.

Not run
-------

The workload's activity (see above), and so the workload's tables. Revision
B's report (``make power-report-b``), which needs the same run on its own
netlist.

Power and area recovery of release 1.1
======================================

Release 1.0 spent 75.3 mW on the workload at tt, and 35 mW of that is the
fixed 5 mW that sign-off adds to each of the seven SRAMs. Of the other
40.3 mW, sign-off's ``power/instances.tsv`` put 14.48 mW in the SRAMs'
Liberty, which charges the same internal power on every ``clk0`` edge
whatever ``csb0`` holds, and 13.13 mW in flops, most of it clock power of
registers that load in a few cycles in thousands. We took three measures and
laid them out and signed them off together, in one clean-checkout run of
commit c3415d2 (run 19). The tables below compare that run with run 15
(release 1.0), each measure on the lines that it touched. The per-unit lines
sum sign-off's ``power/instances.tsv`` of each run by top-level instance:
cells with a flattened name count under their unit, clock buffers and the
flattened logic of the top under their own lines. The fixed 35 mW is not in
these sums.

SRAM clock gating
-----------------

Each SRAM wrapper now clocks port 0 through the scan-enabled clock gate,
opened by the select that drives ``csb0`` and held open by ``scan_en`` in
shift. The gate stands at the ``clk0`` pin and latches the select while the
clock is low, so the macro sees exactly the pulses of the cycles that present
an access. The capture register takes its clock through a second gate opened
by the pending read, so that no hold multiplexer stands between ``dout0`` and
the flops (the first gated layout had one and read +1.804 ns on the
half-cycle read).

=============================== ========== ==========
SRAM (Liberty only)             1.0 (mW)   1.1 (mW)
=============================== ========== ==========
each of four search banks       2.278      0.018
message store                   2.278      0.018
each of two aligner histories   1.546      0.010
all seven                       14.480     0.110
=============================== ========== ==========

Register clock gating
---------------------

Each change gates a register group whose unit line led the report after the
SRAMs and whose enable is set in few cycles.

=================== ========== ========== ==========================================================
unit                1.0 (mW)   1.1 (mW)   gated groups
=================== ========== ========== ==========================================================
``u_track``         2.176      1.289      loop filter datapath (update in progress), integrators
                                          and last prompts (update or track start)
``u_regs``          1.312      0.364      common and channel configuration (their writes), read
                                          response (its load)
``u_handoff``       0.880      0.124      snapshot, differences and handoff word (the cycle of each)
``u_front_load``    1.113      0.773      five data stages, each behind its own valid
``u_front_down``    1.073      0.777      as above
clock tree          8.497      7.140      fewer free leaves to drive
=================== ========== ========== ==========================================================

The sample buses into the search groups needed no data gating: the staged
sample is forced to zero outside the cycle that moves it, and each group's
copy sits behind the group's gate. Their lines fell only with the clock tree
(``u_search_load`` 2.451 to 2.251 mW, ``u_search_down`` 2.450 to 2.251 mW).
Synthesis's own clock gating inference was tried first and gated only 166
read-capture bits of the whole design, so the gates are written in the RTL.
``make equiv-1.0`` proves the placed netlist equal to the RTL of commit
973b4e2 (release 1.0's RTL with only the SRAM gates added) with every other
gate read as the enable of its flops::

    Verdict: EQUIVALENT (exit 0): ... mode replace, ... clock_gates: as_enables
    (a library clock gate may stand for the enable of its flip-flops) ...

Against release 1.0's RTL itself the same proof reports the seven macros'
``clk0`` pins as differing, which is the SRAM gating's intended change at
pins that the checker compares as they stand.

Physical recovery
-----------------

The synthesized netlist has 956 fewer cells (37,186 against 38,142), since
the gates replace hold multiplexers. Global placement now aims at a density
of 0.53, and after legal placement the cells at the edge of each 60 um bin
over 58% move a few microns into its least dense neighbour. The clock tree
is built anew for the gated load (latency 3.44 ns, skew 0.252 ns). Once it
stands, each core scan chain starts and ends on a flop, among its first and
last 24, whose clock comes nearest the mean arrival that the scan port
budgets count from, and the wire repeaters on scan input paths are size 8.
The router's power recovery (``repair_timing -recover_power``) was tried on
the clock-tree database and changed no cell.

=================================== ================== ==================
figure                              1.0 (run 15)       1.1 (run 19)
=================================== ================== ==================
power on the workload, tt           75.28 mW           55.43 mW
of which SRAMs' fixed share         35.00 mW           35.00 mW
sequential / clock / combinational  13.13 / 8.24 /     9.23 / 7.16 /
                                    4.43 mW            3.93 mW
standard-cell area                  506,222 um2        501,830 um2
densest 60 um bin                   62.4% (14 over     58.3% (none over
                                    60%)               60%)
setup / hold slack                  +0.113 / +0.087 ns +0.009 / +0.079 ns
=================================== ================== ==================

Timing classes
--------------

``make path-classes`` on run 19's layout with sign-off's parasitics wrote
``18_path_classes_table.rst``. The classes that the release holds:

=============================== ============= =============
class, setup at ss              1.0 (run 11)  1.1
=============================== ============= =============
half-cycle SRAM read capture    +3.406 ns     +3.909 ns
bank read-modify-write sum      +3.487 ns     +3.746 ns
carrier NCO, one cycle          +0.889 ns     +0.864 ns
scan inputs (functional mode)   +0.183 ns     +0.010 ns
scan outputs (functional mode)  +0.097 ns     +0.164 ns
=============================== ============= =============

The worst setup path of the block is now a scan input in the functional mode
(``scan_in[13]``, +0.009 ns at sign-off). Its chain starts on a flop behind a
search group's gate, with a hold buffer that the fast corner needs.

Not checked
-----------

The measures were not laid out one at a time, so their shares of the clock
tree's saving are not separated. ``make power-report`` gives the same split
on the project's own gate-level activity, but its SAIF run of the 5 million
cycle workload takes hours in the simulator and was not completed for either
release, so this record uses sign-off's instance report.

Full sign-off after the fixes
=============================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout on the commit
"Keep 3 ns of the bank sum paths for the change order" (4 threads, 1 min 55 s
from RTL to GDS), ran the scan shift simulation, the reset check and the
floorplan check, and then the whole sign-off (about 19 min). The testbench's
vector files for the ``costas`` and ``doppler`` runs were being sharpened
during the run, and the mutants figure below is from the run of those final
files (``--only mutants``, 11 min).

Lines from the report::

    PASS  slack        45 of 45 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 460 s
    PASS  lvs          11 of 11 items passed, 548 s
    PASS  gatesim      20 of 20 items passed, 747 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  ir           2 of 2 items passed, 897 s
    FAIL  mutants      2 of 3 items passed, 958 s
            fail pending/*: nothing fails under the pending row uplink_sync:mutants: remove the row
    PASS  drc          3 of 3 items passed, 1114 s
    SIGNOFF FAIL uplink_sync (not signed off): 28 passed; failed: mutants

The mutants caught 27 of 30 in the draw over all modules and 15 of 20 in
control logic, so the pending row that the previous run needed had to go.
The three survivors left in the first draw change nothing at the pins: an
``epoch_parity_q`` that takes its next value one sample early, ``search_done``
one cycle early (a cycle the specification leaves open), and an unreset
register that follows a request held at 0 in reset.

================================= ============ ============
figure                            run 04       run 05
================================= ============ ============
setup slack, worst corner         +0.197 ns    +0.105 ns
hold slack, worst corner          +0.076 ns    +0.094 ns
bank sum paths, ss                0.83 ns      3.46 ns
clock skew / latency              n/a          0.186 / 3.70 ns
clock slew at typical             n/a          128 ps
static IR drop                    not run      0.226% (4.07 mV)
power, workload                   not run      74.9 mW
cell area                         500,710 um2  498,698 um2
router violations                 0            0
mutants, all / control            20 / 15      27 / 15
================================= ============ ============

The power and drop rest on the SRAMs' typical view and the 5 mW given to each
macro, so both are estimates. The placed density still reaches 71.2% in a
60 um bin (149 of 295 bins over 60%); the layout routed clean regardless.

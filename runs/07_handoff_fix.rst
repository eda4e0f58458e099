Sign-off after the handoff fix
==============================

The handoff fix (commit "Keep the handoff's symbol field in step with the
count at a symbol boundary") changed the RTL after the freeze, so the layout
was rebuilt from an empty build folder on a new machine: ``make finish`` took
1 min 33 s (4 threads), and ``make signoff SIGNOFF_ARGS=--record`` on commit
7831489 then took 15 min 5 s. The scan shift simulation (17 chains, 9,210
flops), the four-state reset check (no unknown output in 400 cycles after
reset) and the floorplan check passed, and the report ended::

    PASS  slack        45 of 45 items passed, 169 s
    PASS  bench        14 of 14 items passed, 197 s
    PASS  gatesim      20 of 20 items passed, 696 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 892 s
    SIGNOFF PASS uplink_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The fix added 25 cells and 1,264 um2 at synthesis, and the floorplan, which
sized the core from the latest synthesis, made the die 0.92 um wider (2,395.68
um against the frozen 2,394.76 um). Every macro east of the first gap moved
with it. The outline is meant to stay as it was frozen, and the change order
needs the macros where the frozen layout has them, so the floorplan now sizes
the core from the frozen cell area (run 08).

================================= ============ ============
figure                            run 06       run 07
================================= ============ ============
synthesized cells                 38,159       38,184
die width                         2,394.76 um  2,395.68 um
setup slack, worst corner         +0.105 ns    +0.061 ns
hold slack, worst corner          +0.094 ns    +0.092 ns
bank sum paths, ss                3.46 ns      3.43 ns
static IR drop                    0.226%       0.235% (4.23 mV)
power, workload                   74.9 mW      74.6 mW
cell area                         498,698 um2  499,809 um2
placed density, highest bin       71.2%        67.6%
mutants, all / control            27 / 15      27 / 15
================================= ============ ============

The worst setup path at ss in ``func`` runs from ``scan_in[4]`` to the
``SCD`` pin of a bank sum flop. The scan input keeps its port budget in both
modes. Power and drop rest on the SRAMs' typical view and the 5 mW given to
each macro, so both are estimates.

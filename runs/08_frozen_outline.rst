Frozen outline, one antenna break
=================================

With the core sized from the frozen cell area (commit e9a1814), ``make
finish`` rebuilt the layout from the floorplan on (1 min 30 s, 4 threads) at
the frozen die of 2,394.76 x 1,204.96 um, and ``make signoff
SIGNOFF_ARGS=--record`` took 15 min 41 s. The own checks passed, and
sign-off failed on one net::

    FAIL  antenna      0 of 1 items passed, 67 s
            fail nets: 1 nets break an antenna rule: net4385 on met3 at
            u_bus_pipe.east_stage_q[45]$_DFF_PP0_/D (ratio 400.00, at most 400.00)
    SIGNOFF FAIL uplink_sync (not signed off): 28 passed; failed: antenna

The flow's own check after detailed routing passed, because it reads a ratio
equal to the limit as met. Its antenna repair ran only on the global routes,
where this net's met3 run was much shorter. The flow now repairs the detailed
routes too, with the same 30% margin, and routes again the nets that got a
diode. On the next layout that added 21 diodes, and ``signoff run --only
antenna,slack`` passed before the full run (run 09).

================================= ============ ============
figure                            run 07       run 08
================================= ============ ============
die                               2,395.68 um  2,394.76 um
setup slack, worst corner         +0.061 ns    +0.105 ns
hold slack, worst corner          +0.092 ns    +0.077 ns
power, workload                   74.6 mW      75.0 mW
cell area                         499,809 um2  498,272 um2
antenna breaks                    0            1
================================= ============ ============

The other 28 checks passed. Power rests on the SRAMs' typical view and is an
estimate.

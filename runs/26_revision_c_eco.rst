Revision C as a metal-only change on revision B
===============================================

Revision C adds the handoff strobe filter and the ``lock_lost`` flags in bit 6
of each channel's ``STATUS`` to revision B. We made it on revision B's routed
database (``build/uplink_sync_b/6_final.odb``) in wires and vias alone, with
the general spares that revision B left. ``make revision-c`` ran the planner
(``eco/plan.py --change revision_c``) and the ECO session in
``build/uplink_sync_c``. Its log::

    eco: 26 spares taken by the plan, 55 nets changed
    eco: 10 new endpoints, 3 of them beyond the pins that the plan wires
    eco: 0 spare delay cells at new endpoints
    eco: 0 changed nets relieved of their new loads
    eco: 0 SRAM data drivers behind a spare buffer, their pins at 0.095 ns or more
    eco: 0 DRC markers, 0 nets with antenna violations

The mapping
-----------

==================== ====================================================== ====================
function             cells                                                  spares
==================== ====================================================== ====================
second strobe sample scan flop, D from ``strobe_q``                         ``module_4``
filtered strobe      AND2 of ``strobe_q`` and the second sample, in place   ``module_4``
                     of ``strobe_q`` at the take and refuse gates
downlink flag        scan flop                                              ``module_8``
load channel flag    scan flop                                              ``module_7``
set, each channel    the lock flop's next state rebuilt, a NOR2 with the    ``module_4``
                     forcing term and a NAND2 with ``locked_q``
set's long net       ``buf_4`` at the far end, and at the near end on the   ``module_4``, ``_7``,
                     downlink's longer run                                  ``_8``
clear                AND3 of ``status_word_access``, ``request_write_q``    ``regs_request``,
                     and ``request_data_q[6]``, then an AND2 with each      ``module_8``
                     channel's page net
next state           O21AI of the inverted flag, the clear and the          ``module_7``,
                     inverted set                                           ``module_8``
read                 AND3 and AND2B of page, flag and loading, an OR2 and   ``regs_response``,
                     an A21O into ``response_data_q[6]``                    ``module_8``
==================== ====================================================== ====================

That is 3 flops and 23 gates and buffers. ``status_word_access``, the page
nets and the loading nets are revision B's. Every spare flop's reset is the
same core reset as the register it stands for, which the planner checks.

The plan placed the filter on ``module_6``, taken to be the module nearest the
strobe register. In the layout ``strobe_q`` sits at (1613, 774) um, beside the
take and refuse gates at x = 1484 um, and not at the east pins. ``module_6``
is 640 um from it and 790 um from the gates, so both new nets would have
needed repeaters, while ``module_4`` is 272 um from the register and 200 um
from the gates. The planner takes the free module flop nearest the strobe
register once the two flags have taken ``module_7`` and ``module_8``.

The set is ``Q & ~D`` of each channel's ``locked_q`` with track start, track
stop and search start masked. The planner finds the OR of the three control
registers as an existing net, by evaluating the Liberty functions of the gates
within four cells of them. The first try tapped ``D`` itself, which comes from
an ``o21ai_0``. With the 100 um of wire to ``module_4`` its edge read 1.73 ns
(downlink) and 1.61 ns (load channel) at ss, over the 1.5 ns limit. The
planner now rebuilds the next state in ``module_4`` from the three inputs of
that ``o21ai_0``: with the module's ``o21ai_1`` for the downlink, and with its
``or2`` and its ``a21oi``, whose ``B1`` stays on the tie net, for the load
channel. Sign-off's ``rtl`` and ``equiv`` checks prove the result.

``module_4`` has one ``buf_4``, so only the downlink's set (to ``module_8``,
518 um) has a buffer at the near end. The load channel's set (to ``module_7``,
369 um) is driven by its ``nand2_1``. The ECO's relief step had first moved
that net behind the nearest other ``buf_4``, in ``module_5``, 303 um the other
way, which left the flag at -0.331 ns in the ECO's own timing. The plan's own
long nets are now left out of that step.

Spares
------

Spares taken before revision C (by revision B), used by it and left, by group
(``reports/eco_spares.rpt``):

================== ======= ===== ======
group              before  used  left
================== ======= ===== ======
bank_down_even     37      0     24
bank_down_odd      39      0     22
bank_load_even     36      0     25
bank_load_odd      39      0     22
between_down       6       0     12
between_load       6       0     12
regs_request       13      2     14
regs_response      9       4     5
module_4           0       10    6
module_7           0       4     12
module_8           0       6     10
six other modules  1       0     95
all                186     26    259
================== ======= ===== ======

``module_4`` keeps two inverters, an XOR2, a MUX2, a delay cell and a diode.
Six module flops are left, in ``module_0`` to ``module_3``, ``module_5`` and
``module_6``. ``regs_request`` has no ``and2_1`` or ``and3_1`` left, and
``regs_response`` no ``and2b_1``, ``and3_1``, ``or2_1`` or ``a21o_1``.

Nets
----

The script rerouted 55 nets and the router moved 5 more
(``reports/eco_nets.rpt``). Sign-off counts 63 nets rerouted against revision
B. The longest net that the change created is the downlink set,
``lock_lost_0_set_repeated_0``, 517.7 um. The longest rerouted wire is the old
read data net of ``response_data_q[6]`` (``net1650``), 625.1 um against
606.6 um in revision B, which now ends at the new A21O beside the response
register.

Slew at ss on sign-off's parasitics, against the limit of 1.5 ns:

=================================================== ========= =========
net                                                 length    slew
=================================================== ========= =========
downlink set, from the near ``buf_4`` to the far    517.7 um  0.49 ns
load channel set, from the ``nand2_1`` to ``buf_4`` 369.3 um  1.11 ns
=================================================== ========= =========

The ECO's own extraction read 0.47 and 1.11 ns.

New endpoints
-------------

The ECO lists 10 new endpoints: the flop pins that the plan wires, the scan
inputs that follow the three spare flops in their chains, and three that the
timer found in the fan-out of the reconnected inputs (the take gate's enable,
``snapshot_valid_q`` and ``refused_q``). The table gives them on sign-off's
parasitics with the functional SDC, one corner in each session (``make
endpoint-slack-c REVISION_C_SIGNOFF=DIR`` with that run's folder), on the
project's own extraction (``make eco-timing-c``, run 25's method), and in the
ECO's own session:

============================================= ========= ========= ========= ========= ========= =========
endpoint, setup at ss and hold at ff (ns)     sign-off  sign-off  own       own       session   session
                                              setup     hold      setup     hold      setup     hold
============================================= ========= ========= ========= ========= ========= =========
load channel flag (``module_7`` flop, D)      +0.913    +0.451    +0.913    +0.451    +0.525    +0.449
downlink flag (``module_8`` flop, D)          +1.703    +0.430    +1.704    +0.430    +1.352    +0.431
``response_data_q[6]``, D                     +2.348    +0.542    +2.349    +0.542    +2.147    +0.538
take gate enable (clock-gating check, GATE)   +5.669    +0.812    +5.670    +0.812    +5.633    +0.827
``refused_q``, D                              +7.003    +0.348    +7.003    +0.348    +6.820    +0.356
``snapshot_valid_q``, D                       +7.013    +0.430    +7.013    +0.430    +6.985    +0.440
second strobe sample (``module_4`` flop, D)   +9.602    +0.329    +9.602    +0.329    +9.601    +0.322
worst of the three chain successors, SCD      +9.867    +0.243    +9.867    +0.243    +9.879    +0.247
============================================= ========= ========= ========= ========= ========= =========

The own timing agrees with sign-off's parasitics within 1 ps. The ECO's own
session uses the layout tool's extraction and the layout SDC, and reads the
load channel flag 0.39 ns under, as it read revision B's down flag 0.41 ns
under (run 25). Its figures only steer the ECO's repairs. No new endpoint
missed hold, so no spare delay cell was used, and the router left no
antenna, so no spare diode was used.

Repairs that the change did not need
------------------------------------

``make eco-repair-trial-c`` runs the same plan on revision B's layout in a
folder of its own, with every new endpoint under 0.35 ns of hold at ff taken
as missing it and a spare diode forced onto the filtered strobe::

    eco: hold at u_track.gen_channel\[1\].u_timebase.u_replica.g1_q\[4\]$_DFFE_PP1P_/SCD takes spare_module_4_dlygate4sd3_1_0, 31.9 um away
    eco: 1 spare delay cells at new endpoints
    eco: diode trial on handoff_strobe_filtered takes spare_module_4_diode_2_0, 191.5 um away
    eco: 0 DRC markers, 0 nets with antenna violations

Its netlist is equal to revision C's RTL (eqcheck, EQUIVALENT, exit 0). Only
one endpoint read under 0.35 ns in the ECO's session, so one delay cell was
taken. The trial layout was not signed off.

Sign-off
--------

``signoff run signoff/uplink_sync_c.toml --only
frozen,equiv,rtl,electrical,slack,antenna,drc --out DIR -j 4`` on this
layout::

    PASS  antenna      1 of 1 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        45 of 45 items passed, 145 s
    PASS  frozen       6 of 6 items passed, 153 s
    PASS  rtl          7 of 7 items passed, 356 s
    PASS  drc          3 of 3 items passed, 822 s
    SIGNOFF PARTIAL uplink_sync_c (not signed off): 7 passed; ...

The frozen check kept ports, pins, pin order, outline, clock tree and base
layers against revision B with no exception, and read 0 cells added,
removed, resized or moved. The worst slack of the whole design was +0.057 ns
of setup (ss) and +0.071 ns of hold (ff), against +0.058 and +0.071 ns for
revision B at release 1.2. The ``rtl`` check notes that 45 of 28,131 compare
points (energy cross terms of the downlink search) rest on 20,000 random
cycles.

The own checks passed on the same layout: the scan shift through revision
A's 17 chains (9,223 flops), the four-state reset check of revision C's RTL,
the SRAM pin slews (``din0`` worst 0.093 ns against 0.1 ns), the power grid
against revision A (the same wires and vias) and the equivalence of the final
netlist with revision C's RTL (EQUIVALENT, exit 0).

Revision B unchanged
--------------------

The planner is now split into ``eco/spares.py``, which every change uses,
and one file of logic per change. ``make same-as-1.2`` after the last change
to the scripts gave release 1.2's hashes for revision B's files::

    1a7637ce547d21446db86ad5be4d1a11f524c746a06352e05919ad1a3631bef9  eco_plan.tcl
    cc04e2d0cd11fa5da376b4a984f9b6b9203160945eeb5cf989e862cdf312585e  6_final.def
    d7701c7499b0cce224bd2705d1dc57831cecbe85259fac8b9965dbee0bdd8d7b  6_final.gds, dates cleared

The GDS writer stamps the time of writing into the library and cell headers,
so the two GDS files differ in those dates and nowhere else.
``scripts/layout_hashes.py`` zeroes them before hashing. Revision B's ECO also
wrote the same ``6_final.odb`` and ``6_final.v`` as release 1.2. Its fan-out
of reconnected inputs reaches no endpoint beyond the 133 that its plan names.

Not run
-------

No whole sign-off of revision C was run, so the testbench, coverage,
mutants, gate-level simulation, crossings, power, IR drop, LVS and goals
checks are open, and so is revision C's directed testbench. The hand-off
views of revision C and the project's power report were not made.

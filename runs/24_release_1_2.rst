Release 1.2 from a clean checkout
=================================

A fresh clone of commit c644d7d, with ``build/`` a link to an empty folder
and the thread count at the Makefile's 4, ran ``make signoff
SIGNOFF_ARGS=--record`` in 41 min 1 s. Make built revision A with its spare
cells from synthesis to GDS, ran its own checks (the spare check among them)
and its sign-off, then applied revision B's patch, synthesized it, made
revision B on revision A's routed base in wires and vias alone, ran revision
B's own checks and its sign-off. ``make views`` then built the hand-off views
of both revisions in the same folder. The verdict lines::

    SIGNOFF PASS uplink_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS uplink_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of both revisions from this run.
``runs/uplink_sync.png`` and ``runs/uplink_sync_b.png`` are the layout
pictures of this run, and ``runs/uplink_sync_spares.png`` (``make
spares-picture``) marks the spares of revision A by group: the bank islands
in red, the groups between the banks in orange, the register file's in
yellow and the general modules in green.

=================================== ================= =================
figure                              revision A        revision B
=================================== ================= =================
setup / hold slack                  +0.059 / +0.071   +0.058 / +0.071
power on the workload, tt           55.25 mW          55.26 mW
standard-cell area                  505,617 um2       505,617 um2
of which spares and their ties      3,880 um2         the same cells
synthesized cells                   37,186            37,288
cells added / removed / resized     \-                0 / 0 / 0
cells moved                         \-                0
nets rerouted (sign-off's count)    \-                630
clock latency / skew, port skew     4.44 / 0.271 ns,  4.44 / 0.270 ns,
                                    176 ps            175 ps
IR drop                             0.171%            0.171%
coverage, lines / branches          99.9% / 98.5%     99.9% / 98.7%
mutants, all / control              27/30, 17/20      27/30, 17/20
testbench runs                      74 s              83 s
=================================== ================= =================

Sign-off's frozen check of revision B kept ``ports``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and ``base_layers`` with no
exception, and each read ``0 changes``: every cell of revision A, spares and
fillers included, has its master and its place in revision B. The goal of
at most 200 cells added or moved read 0.

The own checks passed in the same run: the spare check of the base, the
scan shift through all 17 chains (9,223 flops in both revisions), the
four-state reset check, the SRAM pin slews (0.092 ns worst in A, 0.093 ns in
B, against 0.1 ns), the floorplan and density targets of A (densest bin
59.2%), the equivalence of B's final netlist with the patched RTL
(EQUIVALENT, exit 0) and the comparison of the two power grids (the same
wires and vias).

The change order
----------------

The ECO's log::

    eco: 177 spares taken by the plan, 379 nets changed
    eco: 0 spare delay cells at new endpoints
    eco: 9 changed nets relieved of their new loads
    eco: 0 SRAM data drivers behind a spare buffer, their pins at 0.095 ns or more
    eco: 0 DRC markers, 0 nets with antenna violations

The flags are ``spare_between_down_sdfrtp_1_0`` and
``spare_between_load_sdfrtp_1_0``, whose ``D`` left its tie. Sign-off's
equivalence and RTL checks matched them with ``overflow_q[0]`` and
``overflow_q[1]`` of the patched RTL. The router cleared every antenna by
changing layers, so no spare diode was used. Spares used and left in each
group (``reports/eco_spares.rpt``):

================= ====== ======
group             used   left
================= ====== ======
bank_down_even    37     24
bank_down_odd     39     22
bank_load_even    36     25
bank_load_odd     39     22
between_down      6      12
between_load      6      12
regs_request      13     16
regs_response     9      9
nine modules      1      143
all               186    285
================= ====== ======

Each bank took its 32 OR gates, a NAND, a majority gate and a carry-spread
buffer, and all but one an inverter. Nine spare ``buf_4`` took new loads off
the changed nets whose driver edge exceeded 1.2 ns, one of them from
``module_2``, since the down odd island was nearer the other taps. The script
rerouted 389 nets and the router moved 175 more (``reports/eco_nets.rpt``).
Sign-off counts 630 nets rerouted, with its own comparison. The four long
nets are the clear to each flag (1,152.8 and 1,574.5 um) and each flag's
read (1,113.5 and 1,489.0 um), each with a spare size-8 buffer at both ends.
The longest new wire is ``status_keep_1_repeated_0``, 1,574.5 um.

New endpoints, 133 in all, timed on sign-off's parasitics with the
functional SDC, one corner in each session (``make endpoint-slack-b``, a
target added after the release commit, run on this checkout):

========================================== ========== =========
endpoint                                   setup, ss  hold, ff
========================================== ========== =========
down flag, ``D``                           +0.505     +0.333
load flag, ``D``                           +0.833     +0.314
worst of the 128 bank sums                 +0.592     +0.343
``response_data_q[31]``                    +3.398     +0.661
the flags' chain successors, ``SCD``       +10.091    +0.265
========================================== ========== =========

The five worst setup endpoints are the down flag and four sums of the down
odd bank, all over +0.5 ns, with the worst sum at ``u_search_down.u_update_odd.sum_q[24]``.
The worst hold is the scan input of ``u_search_load.u_bank_even.read_pending_q``,
which follows the load flag in its chain. The ECO's own report, on the flow's
extraction and the layout SDC, read the down flag at +0.099 ns of setup,
0.41 ns under this figure. The difference was not traced.

Hand-off views
--------------

``make views`` wrote GDS, LEF, netlist, the Liberty and SPEF of each corner
(slow, typical, fast) and the SDC of each mode for both revisions, into
``build/uplink_sync/views`` and ``build/uplink_sync_b/views``, each Liberty
view in a session with its corner alone.

Not run
-------

The project's own power report on the workload (``make power-report``),
whose gate-level SAIF run takes over four hours, was not run on either
revision of this release. The power figures above are sign-off's, on its
own run of the workload with 100% of the pins annotated. The hold delay
cell and spare diode paths of the ECO were not exercised, because no new
endpoint missed hold and the router left no antenna.

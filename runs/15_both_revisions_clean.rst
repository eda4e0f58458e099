Both revisions from a clean checkout
====================================

A fresh clone of commit 0d270f5, with ``build/`` a link to an empty folder
and an empty ``HOME``, ran ``make signoff SIGNOFF_ARGS="--record -j 8"``. Make
built revision A from synthesis to GDS, ran its own checks and its sign-off,
then applied revision B's patch, synthesized it, ran the ECO on revision A's
routed database, ran revision B's own checks and its sign-off. Before
revision B's sign-off began, the clone was moved on to commit 1705064, which
changes only revision B's configuration (the cell goal written as a formula)
and the tool notes, none of them an input of a built stage. The whole run
took 59 min 32 s. Revision A's final netlist came out byte for byte the same
as the one built step by step in the working tree.

The own checks passed for both revisions: the scan shift through all 17
chains (9,210 flops in A, 9,212 in B), the four-state reset check (no
unknown output in 400 cycles after reset), the SRAM pin slews (no switching
input over 0.1 ns), the floorplan and scan targets of A, the equivalence of
B's final netlist with the patched RTL (exit 0, equivalent), and the power
grid comparison (the same wires and vias in both). The verdict lines::

    SIGNOFF PASS uplink_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS uplink_sync_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which lies outside the
project's home; in the working tree it passes for both configurations (runs
13 and 14). ``runs/signoff.csv`` holds the figures of both revisions from
this run.

================================= ============== ==============
figure                            revision A     revision B
================================= ============== ==============
setup slack, ss, both modes       +0.113 ns      +0.112 ns
hold slack, ff, both modes        +0.087 ns      +0.086 ns
clock skew / latency              0.203 / 3.53   0.203 / 3.53
port registers from mean arrival  114 ps         114 ps
static IR drop                    0.233%         0.233%
power, workload                   75.3 mW        75.3 mW
synthesized cells                 38,142         38,239
cell area                         506,222 um2    507,772 um2
cells added / moved by the ECO                   187 / 0
nets rerouted by the ECO                         615
coverage, lines / branches        99.9% / 98.5%  99.9% / 98.7%
mutants, all / control            27 / 17        27 / 17
testbench runs, together          53.0 s         65.3 s
gate simulation                   20 of 20       22 of 22
DRC, LVS, antenna                 clean          clean
================================= ============== ==============

The survivors are the same in both revisions: 0, 3 and 16 of the draw over
all modules and 91, 98 and 109 of the control draw, with the reasons in run
12. The testbench's runs are over the 40 s that sign-off aims at in both
revisions, and revision B's saturate run adds 12 s. The placed density of
revision A stays at 62.4% in the worst 60 um bin, the one row open in
``signoff/pending``.

Release runs. In the same build, ``signoff run signoff/uplink_sync.toml
--release`` and ``signoff run signoff/uplink_sync_eco.toml --release``, each
with its own ``--out``, gave::

    SIGNOFF PASS uplink_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS uplink_sync_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Their ``record`` check found the figures within 2% of ``runs/signoff.csv``.
``make views`` then built the GDS, LEF, Liberty at ss, tt and ff, netlist,
SPEF at each corner and the SDC of each mode for both revisions in 41 s. The
release runs passed although ``signoff/pending`` lists the project's own
placed-density row, which names no check of sign-off's and stays open.


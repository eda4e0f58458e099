Release 1.1 from a clean checkout
=================================

A fresh clone of commit c3415d2, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--record``. Make built revision A from
synthesis to GDS, ran its own checks and its sign-off, which passed with 29
checks, the lock among them. It then applied revision B's patch, synthesized
it and ran the ECO, and revision B's own pin check stopped the run: one
``din0`` pin read 0.1004 ns against its 0.1 ns limit. The ECO script was
mended (commits 786feee and f3ca8e6, which also bring the power report's scripts and
tool notes, none of them an input of a stage of revision A), the clone was
moved on to f3ca8e6, and ``make signoff-b SIGNOFF_ARGS=--record`` redid
the ECO, revision B's own checks and its sign-off. Revision A's stages were
not run again. The verdict lines::

    SIGNOFF PASS uplink_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL uplink_sync_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of both revisions from this run.

=================================== ================= =================
figure                              revision A        revision B
=================================== ================= =================
setup / hold slack                  +0.009 / +0.079   +0.009 / +0.078
power on the workload, tt           55.43 mW          55.46 mW
standard-cell area                  501,830 um2       503,515 um2
synthesized cells                   37,186            37,288
ECO cells added / moved             \-                207 / 0 (miss)
clock latency / skew, port skew     3.44 / 0.252 ns,  the same tree
                                    152 ps
IR drop                             0.172%            0.172%
coverage, lines / branches          99.9% / 98.5%     99.9% / 98.7%
mutants, all / control              27/30, 17/20      27/30, 17/20
densest 60 um bin                   58.3%             \-
=================================== ================= =================

The own checks passed: the scan shift through all 17 chains, the four-state
reset check, the SRAM pin slews (0.099 ns worst in A, 0.097 ns in B), the
floorplan and density targets of A, the equivalence of B's final netlist
with the patched RTL and the comparison of the two power grids.

Revision B's one failed goal is the change order's cell budget: 207 cells
added against 200. The ECO's own count was 200 (184 of the change order, 4
load-relief buffers, 12 SRAM driver buffers), and sign-off counts 7 more
that the script does not list. The driver and relief buffers mended a din0
slew of 0.1004 ns and a net load of 116.3 fF that had failed the previous
ECO, and only one of the twelve drivers had been over its limit.

Release 1.1 from a clean checkout
=================================

A fresh clone of commit 2024211, with ``build/`` a link to an empty folder
and the thread count at the Makefile's 4, ran ``make signoff
SIGNOFF_ARGS=--record`` in 38 min 13 s. Make built revision A from
synthesis to GDS, ran its own checks and its sign-off, then applied revision
B's patch, synthesized it, ran the ECO on revision A's routed database, ran
revision B's own checks and its sign-off. ``make views`` then built the
hand-off views of both revisions in the same folder in 46 s. The verdict
lines::

    SIGNOFF PASS uplink_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS uplink_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of both revisions from this run.
Revision A's final netlist is the same file, byte for byte, as that of run
19, because no input of revision A's stages changed between c3415d2 and
2024211. ``runs/uplink_sync.png`` and ``runs/uplink_sync_b.png`` are the
layout pictures of this run.

=================================== ================= =================
figure                              revision A        revision B
=================================== ================= =================
setup / hold slack                  +0.009 / +0.079   +0.009 / +0.078
power on the workload, tt           55.43 mW          55.46 mW
standard-cell area                  501,830 um2       503,377 um2
synthesized cells                   37,186            37,288
ECO cells added / moved             \-                191 / 0
nets rerouted by the ECO            \-                686
clock latency / skew, port skew     3.44 / 0.252 ns,  3.44 / 0.251 ns,
                                    152 ps            152 ps
IR drop                             0.172%            0.172%
coverage, lines / branches          99.9% / 98.5%     99.9% / 98.7%
mutants, all / control              27/30, 17/20      27/30, 17/20
testbench runs                      73 s              70 s
densest 60 um bin                   58.3%             \-
=================================== ================= =================

The own checks passed in the same run: the scan shift through all 17 chains
(9,210 flops in A, 9,212 in B), the four-state reset check, the SRAM pin
slews (0.099 ns worst in A, 0.097 ns in B, against 0.1 ns), the floorplan
and density targets of A (295 bins, none over 60%), the equivalence of B's
final netlist with the patched RTL (EQUIVALENT, exit 0) and the comparison
of the two power grids (the same wires and vias).

The change order
----------------

The ECO's log counts its cells::

    eco: 178 cells added, 173 nets touched
    eco: 0 delay cells at new endpoints
    eco: 4 changed nets relieved of their new loads
    eco: 9 SRAM data drivers given a buffer of their own, their pins at 0.095 ns or more
    eco: antenna round 1 added 1 cells
    eco: antenna round 2 added 0 cells
    eco: 0 DRC markers, 0 nets with antenna violations, 0 new cells moved by legalization
    eco: 192 cells added in all

Sign-off counts 191. In run 19 the script's cells and sign-off's count also
differed by one, and each run added one antenna diode. That may be the cell
sign-off leaves out, but this was not traced.

Against run 19's 207, three changes in commit 2024211 took 16 cells off,
each from a cause read in run 19's layout:

* Run 19 ran antenna repair once on the global routes before detailed
  routing. There it read revision A's untouched, routed nets as well, and
  gave seven of them a gate with an open output and one a diode (revision A's
  input and rebuffer nets, and an SRAM's tied ``clk1`` net). Repair now runs
  only on the detailed wires, and its one round added one diode.
* The SRAM data drivers that get a buffer are now chosen by the estimated
  slew at their ``din0`` pin (0.095 ns or more), in place of the twelve with
  the slowest input edge. Without any of these buffers, the global-route
  estimate put two pins over 0.1 ns and the routed wires one (0.1001 ns at
  ``u_search_down.u_bank_even.u_macro/din0[7]``). Nine drivers qualify, and
  the routed worst pin is then 0.097 ns.
* The four long nets of the flags (1,094 to 1,459 um) now get a size-8
  buffer at each end, 8 in all, in place of one every 450 um, 14 in all. A
  single buffer at the driver was tried first. It left the register file's
  gates pulled towards the far end, and the ECO's electrical report then
  showed the slew limit broken at eleven pins of seven gates and three
  diodes, by up to 0.85 ns, and the load limit at four outputs. The buffer at the far end
  mended both. At ss on the routed wires (the func-mode constraints, read in
  a session of the layout tool on revision B's database), the clear to a flag
  keeps at least 5.71 ns of setup slack and the flag's read 7.20 ns.

The new endpoints' slacks from the ECO's own report (``eco_endpoints.rpt``):
the bank sums at least +1.557 ns of setup, the flags' D pins +1.102 ns, the
response bit 31 +3.225 ns, and all of them at least +0.323 ns of hold.

Revision B by ECO on the routed database
========================================

Revision B is revision A's routed database with the change order added by a
script: ``eco/plan.py`` reads A's final DEF and the synthesis of the patched
RTL, finds every object by query and writes the netlist edit and a free site
for each new cell, and ``eco/eco.tcl`` applies it with every placed cell
locked, reroutes the nets that changed, repairs antennas and refills. ``make
eco`` runs both in about 3 minutes (4 threads). The figures below are from
the ECO on the layout of run 13 and from ``signoff run
signoff/uplink_sync_eco.toml`` on it.

The carry of each bank adder is not in A's netlist, so it is built from the
adder's own top inputs and top sum bit: the inverted carry is the majority of
the inverted read word bit, the inverted energy bit and the sum bit. A buffer
spreads it to 32 ``or2b`` gates, one in front of each sum register, so a
carry forces the word to all ones. Each channel then takes its even or odd
carry by the bank that writes next. The flags stand beside their channel's
banks on the clock leaf, reset and scan enable of a neighbouring flop with a
reset, and follow that flop in its chain. That puts the long wires on the
clear and the read, which have a whole cycle. A first try with the flags at
the register file missed setup on the set path by 0.88 ns at the flow's
extraction, because the carry comes late out of the adder.

Each new net of more than 450 um gets a size-8 buffer at its driver and one
every 450 um after it (14 in all). The longest runs are the clear and the
flag of the load channel, 1,384 and 1,425 um. A first try that placed the
register-file gates at the status register rather than beside their inputs
broke the slew limit on six address flops (up to 2.24 ns), and a plain
``and4b_1`` for the access term broke it by 20 ps. Equivalence then found
``response_data_q[31]`` different in the wait for a bank word, where the
response also loads, so the flag now enters the response word under the same
load condition as the RTL's.

Cells
-----

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - bank carry (``nand2``, ``maj3``, and three inverters where only the true energy bit is near)
     - 11
   * - carry spread (``buf_8``, one a bank)
     - 4
   * - saturation (``or2b``)
     - 128
   * - channel set (``mux2i``, ``and2``)
     - 4
   * - register file: decode, clear, next state, read
     - 20
   * - repeaters on the long nets
     - 14
   * - flags (``sdfrtp_1``)
     - 2
   * - antenna repair: one diode and four load buffers
     - 5

The plan adds 183 cells and the antenna rounds 5, 188 instances in the DEF.
Sign-off's frozen check counted 187 cells added, none removed, resized or
moved, and 615 nets rerouted. The goal on added and moved cells is at most
200. No new cell moved in legalization, and no new endpoint needed a delay
cell for hold. Both flags joined chain 5, which grew from 568 to 570 flops.
The power grid is the same in both revisions (``make grid-check``: 41,850
``VDD`` and 41,696 ``VSS`` wire and via paths, none only in one).

Slack of the changed paths
--------------------------

Sign-off's parasitics of each revision, func mode, timed with
``scripts/path_classes.tcl`` and a query of the new endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - revision A, setup ss / hold ff
     - revision B, setup ss / hold ff
   * - bank sum registers (worst of 128)
     - +3.487 / +0.313 ns
     - +1.580 / +0.364 ns
   * - ``response_data_q[31]``
     - +3.101 / +0.332 ns
     - +2.674 / +0.382 ns
   * - ``overflow_q[0]``, D
     -
     - +1.073 / +0.462 ns
   * - ``overflow_q[1]``, D
     -
     - +1.327 / +0.405 ns
   * - the flops after the flags in chain 5, SCD
     - +9.808 / +0.225 ns
     - +9.665 / +0.370 ns

The saturation takes 1.9 ns of the 3.5 ns that revision A kept on the bank
sums. The whole block has +0.112 ns of setup and +0.086 ns of hold in
revision B, against +0.113 and +0.087 ns in revision A.

Sign-off
--------

The first sign-off run of revision B (commit 4d898a7) counted the cell goal
as a figure's name and found none, so the goal is now a formula. It also took the new
``review2`` vectors of a later commit with the older testbench and failed
the bench on them; every layout, logic and timing check passed::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

The sign-off of both revisions from a clean checkout is run 15. The own
checks of revision B passed: the scan shift through all 17 chains (9,212
flops), the four-state reset check, equivalence by the equivalence checker
of the ECO's final netlist with the patched RTL, and the SRAM pin slews
(worst 0.098 ns).

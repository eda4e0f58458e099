Base with spare cells and the trial mapping of revision B
=========================================================

Revision A was laid out again at commits abc6c16 to c644d7d with the spare
cells of the specification's Spare cells section, from synthesis to GDS with
the thread count at 4. The first layouts failed sign-off or the project's
own checks in five places, each of which had a cause in the layout and took
one change. The layout of c644d7d is the same DEF, byte for byte, as that of
the clean checkout in run 24, so the sign-off figures below are run 24's.

The spare stage placed 528 cells, 3,880.0 um2 with the tie cells, after the
first global placement (``reports/spares.rpt``)::

    bank_down_even     68 cells    486.7 um2  or2b_1 40 nand2_1 2 maj3_1 2 inv_1 2 buf_8 3 buf_4 7 ...
    between_down       20 cells    210.2 um2  mux2i_1 2 and2_1 2 a21o_1 2 sdfrtp_1 2 buf_8 3 buf_4 3 ...
    regs_request       33 cells    240.2 um2  nor4_1 3 nor2_1 2 and3_1 3 and4b_2 2 and2_1 2 nand3b_1 3 ...
    regs_response      21 cells    157.7 um2  and2b_1 2 a21o_1 4 and3_1 3 or2_1 2 buf_8 3 ...
    module_0           18 cells    123.9 um2  inv_1 2 nand2_1 2 nor2_1 2 and2_1 1 or2_1 1 xor2_1 1 ...
    spares: 528 cells (458 gates, 13 flops, 57 ties), 3880.0 um2

Stitching put the 13 spare flops into eight of the 16 core chains, which now
hold 568 flops each but one of 567, and the clock tree hung them on
ungated ``clk`` leaves.

What failed on the way
----------------------

* Sign-off's netlist reader stopped on the first tie cell (``Cannot add
  cell `\spare_bank_down_even_tie_0' because a signal with the same name was
  already created``), and with it gate simulation, equivalence, structure,
  crossings, power and the parasitics of 57 tie nets. Each tie cell drove a
  net of its own name. The nets are now ``spare_<group>_tied_<n>``
  (dbe98e2).
* ``port_buffers`` failed on ``scan_en``, whose port net drove a clock gate's
  ``SCE`` directly. ``buffer_ports`` skips that port because the clock gates
  are dont-touch (RSZ-0085). In release 1.1 a later repair had happened to
  put a buffer there. The tree stage now puts every load of the port behind
  one kept buffer (8bcff4e).
* The spares raised the channel's mean density a little, and the spreading
  after legal placement found no neighbour 3 points under its 58% aim. One
  bin ended at 60.7%. A bin now spreads into any neighbour 1.5 points under
  the aim, as far as that neighbour stays under it (2a5d80f). The densest bin
  is 59.2%.
* Two ``din0`` pins read 0.101 and 0.102 ns at ss, over the 0.1 ns limit.
  Their size-8 drivers had inputs at 0.93 and 0.99 ns from a size-1 flop and
  a size-2 buffer, against 0.45 and 0.62 ns in release 1.1. The routing stage
  now gives the cell in front of a driver whose input is at 0.6 ns or more the
  next drive strength (73 cells, e55dc16). The worst ``din0`` pin is 0.092 ns.
* ``cell_area_um2`` read 509,180 um2 against 506,222. Hold repair on the
  global routes, with a margin of 0.05 ns, found no end that failed and padded
  830 ends that met hold narrowly, with 784 buffers (release 1.1's layout had
  needed 435 there). The repair now runs with a margin just under zero, which
  mends failing ends only (7eae7e2). The area fell to 505,617 um2, and hold
  at ff read +0.071 ns in sign-off, against +0.069 ns with the padding.

The spare check
---------------

``make spare-check`` on the routed base::

    spare area: 3880.0 um2 in 528 cells (458 gates, 13 flops, 57 ties)
    core reset: _31921_/X, on 1689 of the 1691 clk flops with a reset
    farthest flop from a general module: u_search_down.gen_group\[1\].u_group.gen_correlator\[3\].u_correlator.hold_q_q\[17\]$_DFF_P_, 456.8 um (Manhattan) from the centre of module_0
    spare check: PASS, 528 spares in 17 groups

``make spare-check-fails`` takes ``spare_module_0_nand2_1_0/B`` off its tie
net in a copy of the base, and the check fails on it::

    FAIL spare_module_0_nand2_1_0/B: input floating
    spare check: 1 item failed

The check reads connectivity only: it does not look at the routed wires or
at whether a spare stands where its group was meant to be. The farthest flop
sits in the channel's west end, between module 0 and the banks' islands.

Before and after
----------------

============================ ================= =================
figure                       1.1 (run 20)      1.2 (run 24)
============================ ================= =================
standard-cell area           501,830 um2       505,617 um2
of which spares and ties     \-                3,880 um2
power on the workload, tt    55.43 mW          55.25 mW
densest 60 um bin            58.3%             59.2%
setup / hold slack           +0.009 / +0.079   +0.059 / +0.071
placed cells                 \-                43,088
============================ ================= =================

``make path-classes`` on run 24's layout with sign-off's parasitics wrote
``23_path_classes_table.rst``. Against release 1.1's table (run 18):

================================== ========= ========= =========
class, setup at ss                 1.1       1.2       target
================================== ========= ========= =========
SRAM read capture (half cycle)     +3.909    +3.888    +3 ns
bank read-modify-write sum         +3.746    +3.391    3 ns kept
carrier NCO accumulate             +0.864    +2.084    one cycle
search correlators                 +0.377    +0.225
front end mixer and decimator      +0.396    +0.329
handoff                            +0.818    +0.542
scan inputs                        +0.010    +0.059
scan outputs                       +0.164    +0.022
================================== ========= ========= =========

The scan outputs' +0.022 ns is this table's own timing of
``u_track.u_loop.product_low_q[14]`` to ``scan_out[7]``. Sign-off reads the same
path at +0.359 ns. The gap was not traced.

The thinnest margin
-------------------

Release 1.1's thinnest margin, +0.009 ns on ``scan_in[13]`` in the
functional mode, had the same cause as this base's +0.059 ns on
``scan_in[14]`` to ``u_search_load.gen_group[2].u_group.gen_correlator[6].u_correlator.hold_q_q[13]``.
The port's 10 ns budget counts from the mean clock arrival (4.66 ns at ss on
the reference flop), and the chain's first flop sits behind the search
group's clock gate, whose leaf arrives at 4.20 ns. That leaves 0.78 ns for
the path, which takes two ``buf_1`` hold cells (0.40 ns) that the fast corner
needs and the port's ``buf_16`` (0.34 ns). The path is live only in the
functional mode's timing, since ``scan_en`` is 0 there. The margin is wider
than in 1.1 because this chain's head got one hold cell fewer.

Trial mapping of revision B
---------------------------

Before the base was called done, revision B's script ran on it (``make
eco``, 30 s). The change mapped onto the spares with no cell added or moved
(``eco: 177 spares taken by the plan, 379 nets changed``), and the routed
result had 0 DRC markers and 0 antenna violations. The figures below are
from the ECO's reports in run 24, which ran the same script on the same
base. The new endpoints, on the flow's own extraction:

================================================== ========== =========
endpoint                                           setup, ss  hold, ff
================================================== ========== =========
down flag (``spare_between_down_sdfrtp_1_0/D``)    +0.099     +0.341
load flag (``spare_between_load_sdfrtp_1_0/D``)    +0.509     +0.321
``response_data_q[31]``                            +3.266     +0.668
bank sums, worst of 128                            +0.165     +0.353
================================================== ========== =========

The down flag's set path runs from the bank sum's adder through a spare
``buf_4`` that relieves the sum net, the majority gate and the carry-spread
buffer of the odd bank's island, which is 33 loads long, to the spare
``mux2i``, ``and2`` and ``a21o`` at the gap. Its capture clock arrives 0.44 ns
before the launch clock. Sign-off reads these endpoints in run 24.

The worst ``din0`` pin read 0.093 ns after the change, so no SRAM data driver
needed a spare buffer. On the APB request flops' output nets the worst slew
at ss was 0.853 ns (``request_data_q[14]``), with 0.773 ns on
``request_data_q[31]``, 0.592 ns on ``request_write_q`` and 0.534 ns on the worst
address bit, against the 1.5 ns limit. The spares used in each group are in
run 24.

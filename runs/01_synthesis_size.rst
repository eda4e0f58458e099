Synthesis size at 32 and 34 correlators
=======================================

The first synthesis of the whole block, with every unit in place, was run with
the flow's synthesis script (``make synth`` settings, 4 threads) at the planned
32 correlators and at 34. The requirements ask for about 38,000 cells, and the
plan sets ``CORRELATORS`` within 24 to 40 to come nearest that figure.

========================= ========= =========
figure                    32        34
========================= ========= =========
cells                     36,674    38,172
registers                 8,852     9,186
worst slack, estimate     -2.19 ns  -2.15 ns
========================= ========= =========

The slack is synthesis's own estimate with ideal clocks and wires by fan-out,
before any repair, so it only ranks paths. The worst path at 32 ran from the
loop's ``code_rate_q`` into the code NCO, and at 34 from a correlator group's
``transfer_q`` into an accumulator, the fan-out that the layout buffers.

The block is built with 34 correlators (31 groups a sweep, 31 ms per Doppler
bin at one sweep). Each correlator costs about 290 cells with its share of
the sample copies.

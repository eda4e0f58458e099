Closure of revision A
=====================

Revision A was re-timed with SRAM derates taken from the kit's own corner
spread, re-laid from synthesis with a driver at every switching SRAM input
and with smaller SRAM data groups, and signed off again. The RTL is the
frozen one. The layout steps ran with 4 threads, about 15 minutes from
synthesis to GDS.

SRAM derates. The flat 10% on the SRAMs' typical view became 2.15 late and
0.60 early on their delays and 2.55 late on their setup checks (the
specification's timing section gives the derivation). On the run 09 layout
the SRAM paths kept 2.69 ns of setup into the macros and 2.72 ns on the
half-cycle read at ss, so nothing failed on them. The first full sign-off
with the new constraints failed one check::

    FAIL  sdc          19 of 21 items passed
      fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check,
        sky130_sram_1kbyte_1rw1r_8x1024_8 -early -cell_check: the derate helps, by 50%

Sign-off reads an early check factor under 1 as easing the hold checks. The
SRAMs' hold requirement is negative (-0.056 ns), where the factor of 0.50
tightens it, but sign-off's constraints now leave the early check at 1 and
the layout's constraints keep 0.50. With the kit's ratio the hold
requirement at ff would be up to 26 ps tighter. The worst hold at an SRAM
input is +0.176 ns (run 11), so that margin covers it.

SRAM input pins. With the kit's 40 ps limit waived on ``addr0``, the other
inputs were held only to 1.5 ns, and the run 09 layout reached 1.07 ns at
``din0`` and 1.12 ns at ``csb0``. Each switching ``din0``, ``csb0`` and
``web0`` pin now has a size-8 buffer of its own within 47 um. The first
layout with them still read 0.32 to 0.38 ns at eight ``din0`` pins of the
down history, where hold repair had put a ``clkbuf_1`` between the driver
and the pin, so the driver nets are now kept from repair. ``make
macro-pin-check`` holds the routed slews to 0.1 ns and failed on that layout;
it passes now with 0.098 ns at worst (``din0``), 0.080 ns at ``csb0``,
0.076 ns at ``web0`` and 0.047 ns at ``addr0``.

Placed density. The placer keeps other cells out of a group's region, and
the seven SRAM data groups were 24 um strips along the whole data face at
about a third full, while the channel packed to 64 to 69%. Two attempts, both
judged at placement and global route:

.. list-table::
   :header-rows: 1

   * - data groups
     - highest 60 um bin
     - bins over 60%
     - clk WNS at placement
     - routed setup WNS (layout's extraction)
   * - 24 um along the whole face (run 09)
     - 69.1%
     - 152
     - +0.504 ns
     - +0.079 ns
   * - two rows along the whole face
     - 61.8%
     - 10
     - +0.229 ns
     - -1.05 ns (scan ports), -0.77 ns on the bank-sum reserve
   * - sized to the members at half fill, across the data pins only
     - 62.4%
     - 14
     - +0.382 ns
     - +0.068 ns

The second spread each group's members along the whole face and cost a
nanosecond, so the third stands. The highest bin is 62.4% in the north gap
and the channel, against about 60%, so the row stays in the pending list.

Scan inputs. With the new placement sign-off timed ``scan_in[6]`` to its
first flop 0.28 ns short in functional mode, through a port buffer sized
down to a ``clkbuf_2``. A size-8 buffer took it to -0.0003 ns, and a size-16
one did not help, because that chain's first flop sits on a leaf that is
early at ss and late at ff, and the hold buffers on its input grew as the
buffer got faster. The routing stage now takes off hold buffers of a scan
input path, those that cost most at ss for their delay at ff first, while
the path keeps 0.1 ns of hold at the global route. It took 11 off, and
sign-off gives that path +0.121 ns now.

Sign-off. ``make signoff-a SIGNOFF_ARGS="--record -j 8"`` on commit 26e1103
failed only the constraint check above, and ``--only
sdc,slack,constrained,exceptions`` on commit 4208aa4, with the early check
left at 1, passed those four. The clean-checkout run of both revisions, with
every check passed, is run 15.

================================= ============ ============
figure                            run 09       run 13
================================= ============ ============
setup slack, ss, both modes       +0.105 ns    +0.113 ns
hold slack, ff, both modes        +0.078 ns    +0.087 ns
half-cycle SRAM read, ss          (10% derate) +3.406 ns
bank sum paths, ss                3.57 ns      3.49 ns
switching SRAM inputs, worst slew 1.12 ns      0.098 ns
clock skew / latency              0.191 / 3.49 0.203 / 3.53
port registers from mean arrival  120 ps       114 ps
static IR drop                    0.236%       0.233% (4.19 mV)
power, workload                   75.0 mW      75.3 mW
synthesized cells                 38,184       38,142
cell area                         498,335 um2  506,222 um2
placed density, highest bin       67.7%        62.4%
bins over 60%                     151 of 295   14 of 295
================================= ============ ============

Synthesis reads the layout's constraints, so the SRAM derates changed its
netlist slightly (38,142 cells). The cell area grew by the 190 SRAM drivers
and the repair that followed the new placement. The worst setup path is
still a scan input, ``scan_in[3]`` to the ``SCD`` pin of a bank sum register
at +0.113 ns, and the worst functional one is the load front end's mixer at
+0.267 ns (run 11). The IR drop and power rest on the SRAMs' typical view and the 5 mW
given to each macro, so they stay estimates.

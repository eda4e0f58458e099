Own timing brought into line with sign-off
==========================================

Two of the project's own timing figures disagreed with sign-off on the same
path in release 1.2. The class table (run 23) read the scan outputs at
+0.022 ns of setup, where sign-off reads +0.359 ns, and revision B's ECO
report read the down channel's overflow flag at +0.099 ns, where sign-off
reads +0.505 ns. Revision C's go or no-go rests on such a report, so we traced
both on release 1.2's layouts (revision A's ``6_final.def``, SHA-256
``c331356743e8``, and revision B's), changing one thing at a time, with the
thread count at 4. Sign-off's figures are those of its release 1.2 run in
``build/signoff``; no sign-off was run for this record.

Scan outputs
------------

The class table timed each mode and corner in the layout tool, on sign-off's
own SPEF and with the mode's SDC, so parasitics and constraints were already
sign-off's. The gap is in how the two timers read an output delay that
counts from a ``-reference_pin`` (the mean-arrival register of
``at_mean_arrival``):

===== ======================================================= ==================== ===================
step  session                                                 ``scan_out[7]``,     ``scan_out[1]``,
                                                              setup ss             hold ff
===== ======================================================= ==================== ===================
0     class table of run 23: layout tool, SDC read before     +0.022               +0.199
      and after the SPEF
1     layout tool, SPEF, then SDC once, then SPEF again       +0.022               +0.199
      (sign-off's order)
2     OpenROAD on the DEF, same SPEF, SDC and order           +0.359               +0.322
3     OpenROAD on the project's own extraction                +0.359               +0.322
      (``make path-classes``)
\     sign-off                                                +0.359               +0.322
===== ======================================================= ==================== ===================

At ss the reference register arrives at 4.22 ns early and 4.66 ns late. The
layout tool takes the early arrival as the capture clock and credits the
pessimism that it shares with the launch path (0.107 ns). OpenROAD takes the
late arrival and credits nothing::

    layout tool  0.0008   16.4377 ^ u_search_load.u_bank_even.rdata_q[20]$_DFF_P_/CLK
                 0.1070   16.1747   clock reconvergence pessimism
    OpenROAD     0.0015   16.8809 ^ u_track.gen_channel[1].u_correlator.early_q_q[2]$_DFFE_PP_/CLK
                 0.0000   16.5109   clock reconvergence pessimism

That is 4.662 - 4.219 - 0.107 = 0.336 ns. At ff the roles turn: the layout
tool takes the late arrival (1.708 ns) less 0.040 ns of shared pessimism and
OpenROAD the early one (1.545 ns), 0.123 ns apart. The two tools pick
different reference registers, but the registers arrive at the same times.
Every output class moved the same way. The ``clk`` outputs gained 0.336 to
0.337 ns of setup at ss and 0.097 to 0.123 ns of hold at ff, and the ``pclk``
outputs, whose tree is shorter, 0.034 to 0.035 ns and 0.014 ns. The other
classes moved by 5 ps at most.

Down channel's flag
-------------------

The ECO report is written at the end of ``eco/eco.tcl``, in the session that
made the change: both corners loaded, the layout SDC with its bank-sum bound
taken off, the flow's SRAM views, and the layout tool's extraction of the
routed wires. Each step below changes one of these on
``spare_between_down_sdfrtp_1_0/D``:

===== ======================================================= ============ ===========
step  session                                                 setup ss     hold ff
===== ======================================================= ============ ===========
0     as in ``eco.tcl``                                       +0.099       +0.341
1     one corner a session                                    +0.099       +0.341
2     functional SDC in place of the layout SDC               +0.099       +0.341
3     sign-off's SPEF in place of the layout tool's           +0.505       +0.333
      extraction
4     the kit's SRAM views in place of the flow copies        +0.505       +0.333
5     OpenROAD on the DEF and its own extraction              +0.505       +0.333
      (``make eco-timing-b``)
\     sign-off                                                +0.505       +0.333
===== ======================================================= ============ ===========

The whole gap is the extraction. The layout tool's extractor gives revision
B's nets 436.2 pF at ss with the kit's max rules, where OpenRCX gives
396.9 pF with the same rules, and its median net reads 22% more. The flag's
path crosses the channel on long nets (the carry spread with its pins reads
0.1886 pF against 0.1767 pF), so it lost 0.406 ns. None of the extractor's
settings that we tried closed the gap, as the notes on the tools list
(*Tools of the flow*, section Own timing). With sign-off's SPEF, the ECO's
own two-corner session with the layout SDC agreed with sign-off within
2.2 ps on all 133 endpoints and on the handoff's take gate,
so neither the corners nor the constraints were at fault. The one meant
difference is the layout SDC's bank-sum bound, which holds the 128 sums
3.0 ns inside the period for the saturation logic. ``eco.tcl`` takes it off,
and left in it reads those endpoints about 3.0 ns under sign-off.

Over the 133 endpoints of ``reports/eco_endpoints.rpt``, the ECO's report was
0.019 to 0.427 ns under sign-off at ss (131 beyond 20 ps) and 0.011 ns under
to 0.031 ns over it at ff (6 beyond 20 ps). The new sessions agree within
0.5 ps at both corners.

Fix
---

The project's own timing now runs in OpenROAD, as sign-off's does, on the
final DEF. ``scripts/extract.tcl`` extracts it with the kit's max rules for ss
and min rules for ff, and with the kit's contact resistances, which the
technology LEF lacks. Its SPEF files equal sign-off's apart from the date
line. ``scripts/timing_session.tcl`` reads the layout, the SPEF, the mode's
SDC and the SPEF again, one mode and corner a session, and stops where a
loaded driver has no parasitics.

* ``make path-classes`` times the classes that way, on the own extraction by
  default. Each row also carries the worst slack into its endpoint.
* ``scripts/eco_timing.tcl`` (``eco/timing.mk``, ``make eco-timing-b``) times
  the endpoints of a change after its ECO has written the DEF: setup at ss
  and hold at ff in the functional mode. A listed driver pin stands for every
  check in its fan-out, and a clock gate's enable is reported as a gating
  check. From ``u_handoff.strobe_q``, it reaches the take gate's ``GATE``
  at +6.440 ns setup and +0.812 ns hold, as sign-off reads it.
* ``make own-timing-table`` writes the table below and fails where a figure is
  more than 20 ps from sign-off's, where sign-off does not time an endpoint,
  or where a file is missing or a line does not parse.

``make own-timing-check-fails`` doubles the capacitance of the down channel's
carry-spread net (``saturate_down_odd_carry_spread``) in a copy of the own
SPEF, and the comparison fails::

    FAIL spare_between_down_sdfrtp_1_0/D: own 0.154 ns, sign-off 0.505 ns in func at ss, -351 ps
    own timing: 33 figures differ from sign-off's by more than 20 ps

It also fails on a missing sign-off report (``sta.tsv is missing``) and on an
own report with a line that does not parse (``cannot read line 138``), and
writes no table in any of the three cases.

Own against sign-off
--------------------

.. include:: 25_own_timing_table.rst

Not checked
-----------

* Revision C has no layout yet, so its endpoints were not timed. Its take
  gate is timed here on revision B's layout, where the pin already exists.
* Only setup at ss and hold at ff were compared. Sign-off also times the
  typical corner, and the change's endpoints were timed in the functional
  mode only.
* Other own figures still rest on the layout tool's extraction: the ECO's
  own slew, electrical, setup and hold reports, its repair decisions, and
  ``make macro-pin-check`` and ``macro-pin-check-b``. They were not
  compared with sign-off here.
* Sign-off's reading of an output against its reference register is the
  more optimistic one. Read the layout tool's way, the scan outputs keep
  +0.022 ns at ss. Sign-off judges, so the project's figures follow it.

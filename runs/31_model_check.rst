Models against the flat netlist
===============================

A chip team times the block from its Liberty models, so each model must time
the block that was signed off. ``make model-check`` compares the model of
each revision at ss, tt and ff with the routed netlist on its SPEF of the
same corner. Two sessions in OpenSTA read the same port constraints: one
times the model as the only instance of a wrapper with the block's ports,
the other times the flat netlist. Each gives, for every data input, the
setup and hold constraint against the clock that captures it, for a rising
and a falling input, and for every output the clock-to-output delay, the
latest and the earliest. It also gives the insertion delay of ``clk`` and
``pclk``, early and late. A constraint counts from the clock pin: the data
path from the input, less the capture clock's latency, plus the check's own
time. A figure passes within 10 ps or 1% of the model's, whichever is
larger. A larger difference fails unless ``scripts/model_differences.tsv``
names it with its cause, and that list is empty.

The models were not yet those of ``make views``, whose extraction and model
writing were being moved to OpenROAD at the same time. We wrote development
models the way the hand-off package describes: one OpenROAD session a
corner on the final DEF and sign-off's SPEF of run 30 (which equals the
project's own OpenRCX extraction apart from its date line), the functional
SDC with its port delays at the ``clk`` and ``pclk`` ports and without its
driving cells, and ``write_timing_model``. The tables below must be made
again from the built views at integration.

First reading
-------------

With the functional SDC's 5% derates on cells and nets and its SRAM derates
added to the port constraints below, the flat netlist of revision A at ss
disagreed with the model on every figure:

======================== ================ ========================== ======== ============
figure                   beyond the limit worst                      model    flat netlist
======================== ================ ========================== ======== ============
setup constraint         402 of 402       ``adc_load_i[3]`` rise     -0.5123  -0.1168
hold constraint          400 of 400       ``adc_load_i[3]`` rise     +0.5969  +0.9923
latest clock to output   338 of 338       ``handoff_state[0]`` rise  +8.1469  +8.5551
earliest clock to output 338 of 338       ``handoff_state[0]`` rise  +8.1469  +7.7403
late insertion delay     4 of 4           ``clk`` rise               +4.4625  +4.6856
early insertion delay    4 of 4           ``clk`` rise               +4.1919  +3.9823
======================== ================ ========================== ======== ============

The model's figures were those of the flat netlist with no derate at all.
``handoff_strobe``'s setup constraint, for example, is -2.511 ns in the
model, and the flat path of 1.1505 ns of data, 4.1504 ns of capture clock and
0.762 ns of setup time gives it exactly once each delay is divided by its
5% derate. ``write_timing_model`` leaves out ``set_timing_derate``, so the
model is nominal at its corner. It also left out the resets' maximum delay,
which ignores clock latency and so has no arc to become: ``rst_n`` and
``presetn`` get their recovery check against ``clk`` and ``pclk`` instead.
It does keep the false hold paths from the reset pins.

Fix
---

Both sessions now read the port constraints that a model can carry, made
from the functional SDC by ``scripts/model_check.py``: the clocks and their
uncertainty, ``scan_en`` and ``test_mode`` at 0, the 20 fF loads, the port
delays counted from the clock ports, the false paths that name ports alone,
and a zero input transition in place of the driving cells, as the models
were written. The derates, the maximum delays and the clock-to-clock
exceptions are left out, and the resets get a port delay against both
clocks so that their recovery arcs are compared too. The SRAM derates do not
matter here, because no port path passes an SRAM: revision A at ss gave the
same figures with and without them.

======================================== ====================== =====================
figures of revision A at ss              flat with the derates  flat with the port
                                                                constraints alone
======================================== ====================== =====================
setup constraints (402)                  402 beyond the limit,  all within 0.1 ps
                                         worst +395.5 ps
hold constraints (400)                   400 beyond, +395.4 ps  all within 0.1 ps
clock to output, latest and earliest     676 beyond, +408.2 ps  all within 1.0 ps
(338 each)
insertion delay (8)                      8 beyond, +223.1 ps    all within 0.1 ps
======================================== ====================== =====================

Every revision and corner then agreed within 1 ps, the largest differences
being clock-to-output delays, which the model interpolates in its load
table:

.. include:: 31_model_check_table.rst

The tables of each revision and corner are ``31_model_check_NAME_CORNER.tsv``,
one row a figure, with the flat netlist's endpoint or launching pin.

``make model-check-fails`` scales the rising arc from ``clk`` to
``handoff_valid`` in a copy of revision A's slow model by 1.05, and the
comparison fails on that arc alone::

    FAIL output_max handoff_valid rise clk^: model 7.5032 ns, flat netlist 7.1462 ns, -357.0 ps against 75.0 ps
    FAIL output_min handoff_valid rise clk^: model 7.5032 ns, flat netlist 7.1462 ns, -357.0 ps against 75.0 ps
    model check uplink_sync ss: 1486 figures, worst -357.0 ps on output_max handoff_valid rise clk^, 0 named, 2 failed

The comparison also fails where a view is missing or empty, where a session
ends with an error or its report stops before its end line, where a loaded
driver has no parasitics, and where a figure stands on one side only. Each
configuration has a ``[[fault]]`` entry that damages the same arc in the
built ``uplink_sync_ss.lib`` and runs the comparison on the built views.

Scan outputs read two ways
--------------------------

The integration notes (*Port budgets*, *Output delays read two ways*) give
the scan outputs' worst setup at ss and hold at ff read from the reference
register as sign-off reads it, as the layout tool reads it (run 25), and
from the clock pins as the models count. Our OpenROAD sessions on sign-off's
extraction gave sign-off's figures of run 30 to 0.1 ps (revision A
+0.3594 ns setup on ``scan_out[7]``, +0.3217 ns hold on ``scan_out[1]``).

Not checked
-----------

* The models were development models, not the views of ``make views``, and
  the ``[[fault]]`` entries were not run by sign-off on the built views.
* The models' constraints are scalars taken at a zero input transition, so
  they were compared at that transition alone. A chip that drives the
  inputs with real slews was not timed.
* The models cover the functional mode only. The shift mode, which the chip
  times from the netlist, was not compared.
* What the derates leave out was measured for revision A at ss alone: up to
  0.40 ns on the input constraints and 0.41 ns on the clock-to-output
  delays, and 0.21 ns earlier and 0.22 ns later on the ``clk`` insertion.
* The layout tool's reading of the scan outputs was not taken again, and
  not for revisions B and C.

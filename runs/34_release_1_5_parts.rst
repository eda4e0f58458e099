Run 34: supply hookup, models with the block's variation, shift models
======================================================================

This run builds the parts of release 1.5 on the layouts of release 1.3: the
abstract with reachable strap ends, the integration trial with its supply
ring, the models with the block's derates over a stated slew range, the
shift-mode models, and the landing checks side by side. Everything ran at
``THREADS=4`` in one build folder. A first ``make`` call there with a
different thread count restarted the layout stages, whose stamps hold it, so
``make same-as-1.3`` rebuilt them at 4 threads and gave 8 same, 0 failed
before any view was written.

Abstract
--------

``scripts/strap_obstructions.py`` keeps the abstract's obstructions on li1
to met4 over the whole outline and replaces the single met5 rectangle by the
outline less every supply shape grown by met5's spacing. It reads that
spacing, 1.6 um for a 1.6 um strap, from the kit's technology LEF. The result
is 88 met5 rectangles, 8.8 um high between neighbouring ``VDD`` and ``VSS``
straps. The script refuses an abstract without supply pins, with a strap that
does not span the block, with straps closer than the spacing, or with a met5
signal pin, and each of these was tried. Two builds of revision A's abstract
gave the same bytes, and the three revisions' abstracts are equal.

Integration trial
-----------------

The ring is 20 um wide, 10 um outside the block, met4 at the west and east,
met5 at the south and north. Each joint is a 1.6 um met5 wire from the ring's
side onto the whole end square, with a 1 x 12 via4 array at the ring. The
trial checks each joint against the abstract's met5 obstructions before it
draws it.

================================================ ============== ============== ==============
figure                                           revision A     revision B     revision C
================================================ ============== ============== ==============
signal pins reached, router violations, opens    375 of 375,    375 of 375,    375 of 375,
                                                 0, 0           0, 0           0, 0
strap ends reached                               174 of 174     174 of 174     174 of 174
``check_power_grid`` on ``VDD`` and ``VSS``      no unconnected no unconnected no unconnected
                                                 node           node           node
DRC violations in the wrapper                    0              0              0
wrapper drop, ``VDD`` and ``VSS``                6.66 and       6.66 and       6.66 and
                                                 5.99 mV        5.99 mV        5.99 mV
functional setup at ss, plain and balanced       +0.342,        +0.332,        +0.329,
                                                 +4.381 ns      +4.363 ns      +4.364 ns
functional hold at ff, balanced                  +0.096 ns      +0.100 ns      +0.100 ns
shift setup at ss, balanced (``scan_en``)        +18.616 ns     +18.610 ns     +18.582 ns
``scan_en`` hold at ss and ff, balanced          +0.621,        +0.621,        +0.621,
                                                 +0.159 ns      +0.160 ns      +0.160 ns
================================================ ============== ============== ==============

.. image:: 34_integration_trial.png

.. image:: 34_integration_trial_corner.png

The pictures are revision A's wrapper, whole and at its south-west corner,
where the joints run from the met4 ring sides onto the strap ends.

The drop draws 30.7 mA a rail (sign-off's 55.25 mW at 1.80 V, run 33)
evenly from the 86 or 88 ends and feeds the ring at its four corners.
``check_power_grid`` sees the block pin as one node: with one joint's via
deleted it still found every shape connected, while the trial's own trace
reported 173 of 174. The router's DRC check did not flag a joint drawn onto
an obstructed end square, so the trial's own clearance test catches that
fault. ``make integration-trial-fails`` on A::

    VDD  west    603.84  obstructed on met5
    strap ends reached: 173 of 174
    integration trial: refused the wrapper without msg_last, the abstract with clk off its track
    and the abstract with the west end of VDD at y = 603.84 um obstructed

The trial's functional setup moved from +4.581 ns with the earlier nominal
models to +4.381 ns in A, since the models now carry the derates. The
fails target ran on A only.

Models
------

OpenROAD's writer gives every arc at a zero input slew and without the
SDC's derates (at ss, ``adc_strobe``'s rising setup read -2.729 ns, against
-2.457 ns on the flat netlist with the derates). The new models replace each
arc by a table of the flat netlist's own figures (``model_check.py
characterize``, 18 settings a model) at the slews 0.0100, 0.0282, 0.0794 and
0.2236 ns, the cell library's own index points. The figures turned out
separable: at ss the setup of ``adc_strobe`` at both ends high, -2.4465 ns,
equals the sum of the one-sided changes to 0.1 ps.

Behind ``buf_4`` the first models, with each input pin at its net's total
capacitance, were up to 11.2 ps optimistic. Two causes were found:

* The timer derates an input's driving cell as a net. The model's wrapper
  had only the chip's cell derate, so its drivers went underated. The check
  now gives the chip's 5% on nets too.
* A lumped pin cannot give the driver the delay and the slew of the port
  net. At the total capacitance the model's pins saw slews 0.6 to 7.3%
  above the flat netlist's, and the early figures read up to 5.2 ps
  optimistic (``clk`` insertion). With each pin at the load that matches the
  flat netlist's slew, the delays came out short instead and the late
  figures read up to 3.3 ps optimistic.

Each pin now takes the load at which ``buf_4`` and the model's tables meet
the flat netlist's insertion delay (clock pins) or setup figure (data pins).
Those loads lie between 0.87 and 1.03 times the total capacitance. With them,
every one of the 18 models agrees within 0.2 ps:

.. include:: 34_model_check_table.rst

Per-figure tables are written to ``build/model_check/``. The check read 10
ps or 1% and 1 ps of optimism on every figure, at both ends of the range and
behind ``buf_4``. ``make model-check-fails``::

    FAIL 0.0100000:0.0100000 hold handoff_strobe rise clk^: model 2.7700 ns, flat netlist 2.9158 ns, +145.8 ps against 27.7 ps
    FAIL 0.2236070:0.2236070 hold handoff_strobe rise clk^: model 2.7764 ns, flat netlist 2.9225 ns, +146.1 ps against 27.8 ps
    FAIL buf_4 hold handoff_strobe rise clk^: model 2.8939 ns, flat netlist 3.0419 ns, +148.0 ps against 28.9 ps

The same arc scaled by 0.9993 (2 ps optimistic, inside the 10 ps limit) was
refused as ``optimistic`` at all three settings. The figures come from the
same timing script as the check's flat side, so at the table's own slews the
check confirms the tables and their reading, and behind ``buf_4`` it tests
the pin loads and the interpolation.

A figures session took about 6 minutes at 4 threads alone and 8 under load,
and the views of the three revisions took about an hour at ``-j3``.

Supply shares
-------------

Sign-off's IR analysis of revision A (run 33) drew 30.7 mA a rail and gave
3.08 mV (0.171%) on ``VDD`` and 2.96 mV (0.164%) on ``VSS``. Its east sources
sit at x = 2,370.0 um, 24.76 um inside the edge. That length of 1.6 um met5
at 0.0285 ohm a square is 0.44 ohm, 0.16 mV (0.009%) at 0.36 mA an end. The
integration notes give the block 0.5% and the chip 1.5%, and count the
segment into the block's share: 0.18% of 0.5%. The sources were not moved, so
sign-off's record stands.

Landing checks
--------------

``scripts/run_tests.sh`` now runs five groups side by side. A clean clone
with an empty HOME passed all 22 checks through ``.ci/run`` in 946 s, with
other work on the machine, against 3,131 s at release 1.4. The groups took:
revision A's sign-off session 943 s (its bench compile alone about 6
minutes on one core), B's 610 s, C's 741 s, the simulations 633 s and the
flow 117 s. Memory stayed under 9.2 GB on the machine. A copy with one
check's command replaced ended ``tests: 21 passed, 1 failed`` with exit 1.

Not done here
-------------

* The release runs of this build are run 35. No clean checkout has built
  release 1.5, so the views' rebuild from nothing is not yet shown.
* ``make integration-trial-fails`` ran on revision A only.
* The pin loads are fitted to ``buf_4``. A weaker driver reads its delay into
  a pin up to an eighth of the pin's load short.

Integration trial of the hand-off views
=======================================

A chip team takes the block as a hard macro, places its LEF abstract and
times it from its Liberty models. We did the same in a small wrapper. The
wrapper die is 2,707.56 x 1,517.76 um, with the block at (156.4, 156.4) um,
so 156.4 um of margin on each side. That margin is a common multiple of the
met1 to met4 track pitches, so the block's pins stay on the wrapper's tracks.
The wrapper's netlist is written from the abstract's pin list by
``integration/wrapper.py``, which gives every port of the block a wrapper
port of the same name. Each wrapper pin goes on the side where the abstract
draws the block's pin, and the script refuses a pin that lies off the side
that the floorplan plans for its group or off its routing track. The layout
tool places the wrapper pins (``place_pins`` with one side constraint per
group), then runs global and detailed routing on met1 to met4. The abstract's
obstructions are in force throughout. The wrapper is then timed in OpenROAD
on the block's Liberty model, at ss with the max RC rules and at ff with the
min rules, on the trial's own extraction of its wires.

``make integration-trial THREADS=2 NAME=...`` ran on the views that ``make
views`` wrote for each revision (LEF from the layout tool, SPEF and Liberty
from OpenROAD). The trial reads the LEF and the ss and ff models through
their lines in ``manifest.sha256``, and takes about 4 s. The first tries ran
on the layout tool's views of release 1.3 under the new names, and gave the
same routing. The picture of the routed wrapper
(``runs/31_integration_trial.png``) is revision A's
``build/uplink_sync/integration/wrapper.png``, drawn in OpenROAD from the
wrapper's DEF.

Routing
-------

======== ===== ===== ===================================================
side     layer pins  groups
======== ===== ===== ===================================================
west     met3  103   ADC inputs, ``bus_in``, ``clk``, ``rst_n``
east     met3  118   ``bus_out``, handoff
north    met2  118   APB, message port
south    met2  36    ``scan_en``, ``test_mode``, scan chains
======== ===== ===== ===================================================

The trial's summary, the same in all three revisions (``build/NAME/integration/trial.rpt``)::

    pins reached: 375 of 375
    wire inside the block beyond its pins: 0 shapes
    wiring faults: 0
    router violations: 0

A pin counts as reached when its net holds exactly one wrapper pin and the
net's routed wire has metal on both pins' shapes. The opens come from the
layout tool's own wiring check, and the violations from the router's last
pass. The wires take 58,694 um (met1 1,395, met2 17,447, met3 33,206, met4
6,644) and 208 vias. No trial wire enters the block's outline except on its
own pin, which is 0.8 um deep on met3 and 0.49 um deep on met2. The
abstract's obstructions cover the whole outline on li1 to met5, so they also
cover all of the block's own metal.

Timing
------

The wrapper's clocks start at its ``clk`` and ``pclk`` pins and are
propagated over the trial's wires. Every port other than the clocks,
``scan_en`` and ``test_mode`` gets a quarter of its clock's period outside
the wrapper (3.055 ns on ``clk``, 5.0 ns on ``pclk``) and 0 ns for hold.
These budgets come from virtual copies of the clocks, which stand for the
chip's port registers. The uncertainty is the specification's 0.37 ns for
setup and 50 ps for hold. Every port ends a timed path at both corners.

We timed each corner twice. In the first case the chip's registers see the
edge at the wrapper's pins. In the second they are balanced to the block's
registers, as the integration notes ask. The virtual clocks then take the
latency that the model gives the block's clock pins, with the wrapper's wire
included, as ``report_clock_latency -include_internal_latency`` reads it.
The reset pins get no hold relation, as in the block's own constraints,
because the block releases them through its synchronizers. The first try,
without that line, read the models' removal arcs on ``rst_n`` and
``presetn`` as hold checks (-0.469 ns at ss, balanced).

====== ========== ========================= =========================== ==========================
corner revision   chip clocks               worst setup (ns)            worst hold (ns)
====== ========== ========================= =========================== ==========================
ss     A          at the wrapper's pins     +0.428 ``handoff_state[0]`` -3.612 ``scan_in[0]``
ss     A          balanced: ``clk`` 4.193   +4.621 ``handoff_state[0]`` +0.488 ``pwdata[0]``
                  to 4.463
ss     B          balanced                  +4.612                      +0.498 ``paddr[2]``
ss     C          balanced: ``clk`` 4.195   +4.610 ``handoff_state[1]`` +0.499 ``paddr[2]``
                  to 4.469
ff     A          at the wrapper's pins     +5.916 ``handoff_state[0]`` -1.367 ``scan_in[7]``
ff     A          balanced: ``clk`` 1.532   +7.448                      +0.116 ``pwdata[0]``
                  to 1.630
ff     B          balanced                  +7.449                      +0.118 ``paddr[2]``
ff     C          balanced                  +7.448                      +0.117 ``paddr[2]``
====== ========== ========================= =========================== ==========================

The hold misses of the first case are the block's own clock insertion, which
the model carries in its arcs. ``clk`` takes 4.19 to 4.47 ns to reach the
block's registers at ss, so a chip that launches its ports from an
unbalanced clock misses hold by about that delay. Once the chip's registers
are balanced, the worst hold is +0.116 ns at ff, on an APB input.

Fault cases
-----------

``make integration-trial-fails`` runs the trial's routing twice on bad
inputs and needs both runs to fail:

* The wrapper leaves out ``msg_last``. The trial reports ``pins reached: 374
  of 375`` with the line ``msg_last met2 no net``, and fails.
* The abstract has ``clk`` moved 0.34 um (half a met3 pitch) off its track.
  Before the track check was added, the router reached this pin between the
  tracks with no violation, so the trial passed. The wrapper script now
  stops with ``wrapper: pins off the routing tracks: clk on met3 at
  719.440``.

What the trial does not show
----------------------------

* The supplies are left out. The block's ``VDD`` and ``VSS`` pins (met5
  straps) are not connected, and the wrapper has no grid. A first try with
  the grid generator, a met4 and met5 ring with met5 straps out to the
  block's straps, did not connect them. The generator stopped every strap
  3.2 um short of the block's west and east edges, since the abstract's met5
  obstruction covers the whole outline, the ends of its supply pins
  included. That try is not part of the committed trial.
* The router's antenna repair is left out, because the wrapper's ports have
  no driver and every net would count as a floating gate. With the repair,
  148 nets broke the ratio and the router put 118 jumpers and 30 diodes into
  the wrapper. A chip's drivers protect these nets, and the chip's own
  antenna check covers them.
* The wrapper has no cells, so there is no chip clock tree, no OCV on the
  trial's wires and no port register of the chip. The shift mode, which no
  model covers, is not timed.
* The trial does not check the GDS or run DRC on the wrapper. It is our own
  trial of the views and not a sign-off check.

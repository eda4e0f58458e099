==============================
uplink_sync: integration notes
==============================

The uplink synchronizer is a hard block for the chip of the backup generator. It
tracks the primary's signal from the satellite and the backup's own signal
from the dummy load, hands their relative phases to the transmit NCO on the
switchover strobe, and passes the 68-bit transmit sample bus from its west
edge to its east edge. It is built in sky130A from sky130_fd_sc_hd cells and
seven sky130_sram_macros, as one flat level in a 2:1 rectangle. Three
revisions ship: revision A, frozen with the RTL, revision B, which adds
the change order's saturating bank update and overflow flag, and revision
C, which adds a filter on the handoff strobe and a lock-loss flag to
revision B. These notes cover what the chip needs to place and wire any of
them. What is seen at
each port is in the port interface document.

Clocks
======

======== ========= ================================================================
clock    frequency drive from
======== ========= ================================================================
``clk``  81.84 MHz the clock that launches the ADC samples, the sample bus and the handoff and message ports
``pclk`` 50 MHz    the APB fabric, with any phase or frequency relation to ``clk``
======== ========= ================================================================

The ADC runs at half the core rate, but no divided clock enters the block.
The chip marks each ADC sample with ``adc_strobe`` instead, high in the
``clk`` cycle that holds a new sample. ``pclk`` may run slower than 50 MHz,
which only makes register accesses longer, but it must not run faster,
because the block is timed at 20 ns. ``pclk`` may also stop while no access
is in flight, but not while either reset is low.

Inside the block each clock drives one tree, built with a skew bound. The
seven SRAM clock pins hang on the ``clk`` tree beside the flops. Gated
branches come from ``clock_gate`` cells (on ``sky130_fd_sc_hd__sdlclkp``) for
each front end, each group of eight search correlators, the tracking
correlators and each aligner. No clock leaves the block.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB half of the register
bridge. Both are active low. Each is asserted asynchronously and released
through a two-flop synchronizer inside the block, so the reset controller of
the chip needs no synchronizer of its own for them.

Each reset must be held low for at least 8 cycles of ``clk`` and 8 cycles of
``pclk``, which is 160 ns at the nominal clocks, and both clocks must run
while it is low. The block hears of the other domain's reset only through a
synchronizer on its own clock, so a stopped clock would leave that half
unaware of the reset. The two resets may be asserted and released in any
order and at any time, alone or together. The core leaves reset at the
second ``clk`` edge after ``rst_n`` rises, and an APB access that starts
within about 4 ``pclk`` cycles of that rise may still end with ``pslverr``.
Software that waits more than 4 ``pclk`` cycles after ``rst_n`` rises
before its first access does not see that error.

These effects of a core reset matter at chip level:

* ``bus_out`` is 0 from the moment ``rst_n`` falls until two cycles after the
  core leaves reset, so the transmit sample path is cut while the core is
  reset.
* The message store is emptied, and the station must load its pending
  messages again.
* An APB access in flight ends with ``pslverr`` high, or normally if the core
  had already answered.
* In revisions B and C the overflow flags of both channels are cleared, and
  in revision C the lock-loss flags too.

``presetn`` alone affects only an APB access in flight and leaves every
register and core function running, the flags of revisions B and C
included. The outcome for each access is in the port interface document,
section *Resets*.

Asynchronous crossing
=====================

The register bridge (``u_regs``) is the only logic on both clocks. Its APB
half loads the address, direction and write data into crossing registers and
raises a request level. The core half sees it through a two-flop
synchronizer (``sync_cell``), performs the access, loads the read data into a
crossing register and raises an acknowledge level, which returns through a
second synchronizer. The crossing registers hold still while the levels are
up, so only the two levels and the two foreign resets pass through
synchronizers.

Every path between ``clk`` and ``pclk`` is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period (12.219 ns), with
``set_false_path -hold``. There is no other exception between the clocks.
Every port belongs to one clock, so the chip must launch and capture the APB
ports in its ``pclk`` domain and all other data ports in its ``clk`` domain,
and must add no path between the two domains around the block.

Modes and scan
==============

========= ============= ============================= ======================== ======================
mode      ``test_mode`` ``scan_en``                   clocks                   use
========= ============= ============================= ======================== ======================
``func``  0             0                             12.219 ns and 20 ns      mission
``shift`` 1             1 to shift, 0 to capture      both 40 ns, from tester  scan shift and capture
========= ============= ============================= ======================== ======================

In ``shift``, ``scan_en`` is left free in the timing, so both the shift paths
and the capture paths are timed there. Capture at the functional clock rates
uses the paths that ``func`` times. On the chip, ``test_mode`` and
``scan_en`` must be held low in mission mode.

Every flop is a scan flop. There are 17 chains (``SCAN_CHAINS``): chains 0
to 15 run on ``clk`` and chain 16 on ``pclk``, each with at most 600 flops.
They are stitched by location after global placement, so their order is read
from the hand-off netlist, not from the RTL, where ``scan_out`` is tied low.
No chain mixes clocks or ends on the first flop of a synchronizer. In the
netlist each ``scan_out`` follows the last flop of its chain in every mode.
The stitching balances the chains of each clock, so their lengths follow from
the flop count. The 13 spare flops of the base are stitched with the rest,
and revision B's two flags and revision C's three flops are five of them,
so all three revisions have the same chains. The chain report of revision A's placement at release 1.2
(``build/uplink_sync/scan_chains.rpt``, run 24) gives:

=========== ======== ====================
chains      clock    flops, every revision
=========== ======== ====================
0 to 14     ``clk``  568 each
15          ``clk``  567
16          ``pclk`` 136
all         both     9,223
=========== ======== ====================

The scan shift simulation of each revision's final netlist passes through
all 17 chains (run 24).

A scan test runs as follows:

1. ``test_mode`` is set high for the whole test. The reset synchronizers then
   pass ``rst_n`` and ``presetn`` straight through, so the tester controls
   the reset of every flop directly. Both resets are held high during shift.
2. With ``scan_en`` high, both clocks shift the chains at 25 MHz. The clock
   gates take ``scan_en`` as their test enable, so every gated branch gets
   the shift clocks.
3. With ``scan_en`` low, capture pulses are given, and the gates follow their
   functional enables.

The SRAMs are not in the chains, and the block has no memory self-test. The
pattern generator must treat their read data as unknown. Patterns must be
made for each revision from its own netlist, because the spare flops that a
revision uses capture its own logic.

Port budgets
============

The port budgets are listed with the ports in the port interface document.
They count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. Inputs are assumed to be driven by
``sky130_fd_sc_hd__buf_4``, and every output to carry 20 fF.

The chip is expected to balance its clock so that its registers and ours
see the edge together. The edge at our registers is then the common
reference, and a budget is simply the part of the cycle that the outside
takes, whatever our insertion delay turns out to be. Counting from the clock
pin instead would move that delay from one side of the split to the other.
Every input and output is registered next to its pin, and sign-off holds
those registers close to the mean arrival, so the reference holds for each
port.

For chip timing, the Liberty view is the one to use. Its arcs start at the
clock pins and include the insertion delay, so to balance the clock, the
block's ``clk`` pin should get its edge earlier than the neighbouring chip
registers by that delay.

Output delays read two ways
---------------------------

In the SDC an output budget counts from a reference register, the one whose
clock arrives closest to the mean. Timers read such a delay differently.
For setup, OpenROAD takes the reference register's late clock arrival as the
capture edge and credits no pessimism that it shares with the launching
register. The layout tool takes the early arrival and credits the shared
pessimism. For hold the two swap roles. At ss the two readings of a ``clk``
output lie 0.336 ns apart, and at ff 0.123 ns (run 25). Sign-off times in
OpenROAD and takes its reading, which is the more optimistic one for setup.

The models use neither. Their arcs count from the ``clk`` and ``pclk`` pins
and include the insertion delay, so no reference register enters the chip's
timing. Read from the clock pins with the budgets unchanged, an output
loses about the insertion delay, which the chip gets back by giving the
block's clock pin its edge that much earlier, as above. The scan outputs
read as follows:

================================ ============ =========================== ============ ============
reading                          check        revision A                  revision B   revision C
================================ ============ =========================== ============ ============
OpenROAD, from the reference     setup at ss  +0.359 (``scan_out[7]``)    +0.353       +0.354
(sign-off)                       hold at ff   +0.322 (``scan_out[1]``)    +0.325       +0.325
layout tool, from the reference  setup at ss  +0.022 (``scan_out[7]``)    not timed    not timed
                                 hold at ff   +0.199 (``scan_out[1]``)    not timed    not timed
OpenROAD, from the clock pins    setup at ss  -4.303 (``scan_out[7]``)    -4.312       -4.312
(the models' count)              hold at ff   +1.192 (``scan_out[16]``)   +1.195       +1.195
================================ ============ =========================== ============ ============

The figures are worst slacks in ns in the functional mode, on sign-off's
extraction, on release 1.3's layouts: the layout tool's from run 25 on
revision A, the others from run 31, whose first two rows equal sign-off's
own reports. ``make output-readings`` times them, and it was not run on the
present layouts.

The models carry the block's on-chip variation in their setup and hold
arcs, as described under *Timing models*.

Floorplan and pins
==================

The outline is a 2:1 rectangle whose size was fixed at RTL freeze: the die
is 2,394.76 x 1,204.96 um, the same in every revision, and the LEF view gives
it. The pins are placed by interface:

====== ===== ================================ ==========================================================
side   layer place (um)                       ports, in order
====== ===== ================================ ==========================================================
west   met3  y = 464.8 to 770.1               from north to south: ``adc_strobe``, ``adc_down_i``, ``adc_down_q``, ``clk``, ``rst_n``, ``adc_load_i``, ``adc_load_q``, ``bus_in``
east   met3  y = 464.8 to 770.1               from north to south: ``handoff_strobe``, ``handoff_valid``, ``handoff_state``, ``bus_out``
north  met2  x = 1,418.9 to 1,694.0           from west to east: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``msg_valid``, ``msg_ready``, ``msg_last``, ``msg_data``
south  met2  x = 700.4 to 728.0               ``scan_en``, ``test_mode``, then ``scan_in`` and ``scan_out`` of chains 0 to 7
south  met2  x = 1,894.5 to 1,922.1           ``scan_in`` and ``scan_out`` of chains 8 to 16
====== ===== ================================ ==========================================================

The west and east pins face the central channel between the two macro rows,
where the front ends, the bus pipe and the handoff sit. The north pins lie in
the gap between the down odd bank and the message store, above the register
bridge and the message loader. The south pins lie in the two control gaps of
the south macro row. The places above are those of revision A's placement,
and revision B keeps every pin.

Supplies and routing
====================

The supplies are ``VDD`` and ``VSS``. The SRAM macros name their supply pins
``vccd1`` and ``vssd1``, and those join ``VDD`` and ``VSS`` inside the block.
The grid runs met1 rails, vertical met4 straps and horizontal met5 straps,
1.6 um wide. Over the macros only met5 runs, with vias down to the macros'
met4 supply pins. The supply pins are the met5 straps, which cross the whole
block from west to east:

=========================== ================================= =================================
item                        ``VDD``                           ``VSS``
=========================== ================================= =================================
layer, width                met5, 1.6 um                      met5, 1.6 um
straps, pitch               43, every 27.2 um                 44, every 27.2 um
strap centres               y = 32.64 to 1,175.04 um          y = 19.04 to 1,188.64 um
end squares                 1.6 x 1.6 um at x = 0 and at      the same
                            x = 2,393.16 um
current in sign-off's IR    30.7 mA (55.25 mW at 1.80 V)      30.7 mA
analysis
block's worst static drop   3.11 mV, 0.173%                   2.96 mV, 0.164%
fed at                      x = 1.0 um and x = 2,370.0 um on  the same
                            every strap
=========================== ================================= =================================

The current and the drops are those of sign-off's IR analysis of revision A
(run 37), which the three revisions share, with each SRAM taken at 5 mW, so
they are estimates. The abstract obstructs li1 to met4 over the whole
outline, and on met5 only the gaps between the straps, 1.6 um (met5's
minimum spacing) clear of every strap. Chip wiring can therefore neither
cross the block nor short to a strap, and it can reach each strap end in
line with the strap, from the west or the east edge.

The chip draws the joint from its ring to each strap end itself: a met5 wire
of the strap's width, in line with the strap, that overlaps the end square.
OpenROAD's grid generator will not make this joint, because it trims a strap
at a placed block's pins by met5 spacing plus its own width (3.2 um). The
integration trial draws the 174 joints as fixed supply wires (see
*Integration trial*).

The 2% static drop allowed on each rail is shared between the block and the
chip grid up to the strap ends, since the two drops add. We give the block
0.5% and the chip 1.5%. The block's grid is fixed and small, while the chip's
grid spans the die and its supply pads, so the chip takes the larger share.
The block's share leaves room for SRAMs that draw more than the 5 mW assumed
above. Sign-off feeds the east ends at x = 2,370.0 um, 24.76 um inside the
edge, so the last 24.76 um of each strap (about 0.44 ohm, or 0.16 mV at
0.36 mA an end) lies outside sign-off's figure and is counted into the
block's share. The block then takes 0.173% + 0.009% = 0.18% of its 0.5%.

The power grid is the same in every revision, because the ECOs change only
signal wires. ``scripts/compare_power_grid.py`` compares the supply wiring of two
DEFs and is meant to show this for the routed DEFs of the revisions.

Signals inside the block use met1 to met4, and power uses met4 and met5.
met5 is the top metal of sky130A, so no chip routing can cross the block.
Signals connect at the pins on the edges, whose layers and positions are in
the LEF view. The GDS carries each pin shape on the drawing datatype as well
as on the pin datatype, so that a chip wire that ends on a pin connects.

Hand-off views
==============

``make views`` builds the hand-off views of each revision into
``build/uplink_sync/views/``, ``build/uplink_sync_b/views/`` and
``build/uplink_sync_c/views/``, and ``make views-release`` copies the LEF, the
Liberty models, the SDCs and the manifest into ``views/NAME/``. The GDS, the
netlist and the SPEFs are kept by their SHA-256 line in ``manifest.sha256``
alone. A rebuild gives the same bytes, and sign-off compares the kept files
with the ones just built.

============== ============================ ======================== ======== ==============================================================
view           file                         corner                   mode     contents
============== ============================ ======================== ======== ==============================================================
GDS            ``uplink_sync.gds``                                            full layout, with the cells and SRAM macros merged in, dates zeroed
LEF            ``uplink_sync.lef``                                            outline, pins and routing obstructions
Liberty        ``uplink_sync_ss.lib``       ss, 1.60 V, 100 C        func     timing model of the routed block, library ``uplink_sync_ss``
Liberty        ``uplink_sync_tt.lib``       tt, 1.80 V, 25 C         func     timing model of the routed block, library ``uplink_sync_tt``
Liberty        ``uplink_sync_ff.lib``       ff, 1.95 V, -40 C        func     timing model of the routed block, library ``uplink_sync_ff``
Liberty        ``uplink_sync_shift_ss.lib`` ss, 1.60 V, 100 C        shift    timing model of the routed block, library ``uplink_sync_shift_ss``
Liberty        ``uplink_sync_shift_tt.lib`` tt, 1.80 V, 25 C         shift    timing model of the routed block, library ``uplink_sync_shift_tt``
Liberty        ``uplink_sync_shift_ff.lib`` ff, 1.95 V, -40 C        shift    timing model of the routed block, library ``uplink_sync_shift_ff``
netlist        ``uplink_sync.v``                                     both     routed gate-level netlist with the scan chains stitched
SPEF           ``uplink_sync_ss.spef``      maximum RC                        parasitics of the routed block, for the ss corner
SPEF           ``uplink_sync_tt.spef``      nominal RC                        parasitics of the routed block, for the tt corner
SPEF           ``uplink_sync_ff.spef``      minimum RC                        parasitics of the routed block, for the ff corner
SDC            ``uplink_sync_func.sdc``                              func     the functional constraints, read back on the ss parasitics
SDC            ``uplink_sync_shift.sdc``                             shift    the scan shift constraints, read back on the ss parasitics
============== ============================ ======================== ======== ==============================================================

The SPEFs are extracted in OpenROAD with the kit's OpenRCX rules, as sign-off
extracts them, and agree with sign-off's own extraction (``make spef-check``).
In the mode SDCs the port budgets count from the register nearest the mean
clock arrival at ss, which is named there.

Timing models
-------------

Each model is the routed block at one corner in one mode. Its arcs count
from the ``clk`` and ``pclk`` pins and include the insertion delay. The
functional models hold ``scan_en`` and ``test_mode`` at 0. The shift models
hold ``test_mode`` at 1 and leave ``scan_en`` free, so ``scan_en`` has setup
and hold arcs to both clocks and the capture paths stay in, with both clocks
at 40 ns. Neither carries clock uncertainty, which the chip adds.

Every arc is a table over the slew at the block's pins. The stated input
slew range is 0.010 to 0.224 ns, at every data input and at both clock pins,
and the tables' slew index points are the cell library's own (0.0100,
0.0282, 0.0794 and 0.2236 ns), so the first cell behind a pin interpolates
between the same points as the table. The arcs are of three kinds:

================================ ====================================== ===================================== ==============================
arcs                             table over                             derates in the table                  what the chip does
================================ ====================================== ===================================== ==============================
setup, hold, recovery, removal   clock pin slew and data pin slew       setup: late on the block's data path  must not derate them
                                                                        and early on its capture clock. Hold
                                                                        and removal: the reverse.
clock to output                  clock pin slew and output load         none                                  derates the model's cell
                                                                                                              delays as its own cells
insertion delay (clock tree      clock pin slew                         none                                  balances its clocks to them;
path, shortest and longest)                                                                                   no derate reaches them
================================ ====================================== ===================================== ==============================

The derates are those of the mode's SDC: 5% late and early on every cell and
net, and the SRAM factors listed under *Figures that rest on the SRAM
views*. The chip's own 5% on the model's cell delays then gives the
clock-to-output arcs the same spread as the flat netlist. The timer and the
clock tree builder read a model's insertion delay raw, so it stays a nominal
balancing target.

OpenROAD's model writer leaves the derates out and writes every arc at a
zero input slew. ``scripts/model_tables.py`` therefore replaces its arcs by
the flat netlist's own figures (``scripts/model_arcs.tcl``) at each pair of
index slews: the constraints with the mode's derates, and the
clock-to-output and insertion delays without them. The clock-to-output
tables keep the writer's load index, shifted by the flat netlist's change at
each clock slew, and gain the specification's 20 fF (plus the pin's own
capacitance) as an index point with the flat netlist's figure.

A pin's capacitance in the model is a lumped load, which cannot give a
driver both the delay and the slew that the port net's resistance gives it.
Each input pin's rise and fall capacitance is therefore the load at which
the specification's ``sky130_fd_sc_hd__buf_4`` meets the flat netlist's
insertion delay (clock pins) or setup figure (data pins) through the
model's tables. Over the three revisions, both modes and the three corners
these loads lie between 0.87 and 1.03 times the port net's total
capacitance (run 34, on release 1.3's layouts). The fall values are lower, mostly because the total
counts the larger of a load pin's rise and fall capacitance. A weaker
driver than ``buf_4`` is shielded less by the port net, so the chip's timer
reads its delay into a pin at most about an eighth of that pin's load short.

``make model-check`` compares every model with the flat netlist on its SPEF
under the mode's SDC, with the SDC's derates on the flat netlist and the
chip's 5% on the model's cells and on the wrapper's nets, at both ends of
the slew range and behind ``buf_4``. Insertion delays are compared without
derates. Every figure must agree within 10 ps or 1% and must not be more
than 1 ps optimistic. In run 37 each of the 18 models (4,464 figures a
functional model, 4,512 a shift model) agreed within 0.3 ps, and none was
more than 0.2 ps optimistic. The check refuses a model with one hold arc
made 5% optimistic (``make model-check-fails``), and one made 2 ps
optimistic, which the 10 ps limit alone would pass.

Integration trial
-----------------

``make integration-trial NAME=...`` places the abstract in a wrapper die
2,707.56 x 1,517.76 um, with 156.4 um around the block, and takes every view
through its manifest line. The grid generator draws a ring of both supplies
10 um outside the block, 20 um wide, on met4 at the west and east and on met5
at the south and north. The joints are met5 wires of the strap's width from
the ring's side onto each end square, with a via4 array at the ring, found by
querying the block's pins. Every signal pin is then routed out on met1 to
met4, and the wrapper is timed on the models at ss and ff in both modes,
with the chip's clocks at the wrapper pins (plain) and balanced to the
models' insertion delays. In the shift mode ``scan_en`` is timed against its
10 ns budget on both clocks.

================================================ ============== ============== ==============
figure (run 37)                                  revision A     revision B     revision C
================================================ ============== ============== ==============
signal pins reached, router violations           375 of 375, 0  375 of 375, 0  375 of 375, 0
strap ends reached                               174 of 174     174 of 174     174 of 174
unconnected supply nodes (``check_power_grid``)  0 and 0        0 and 0        0 and 0
DRC violations in the wrapper's wiring           0              0              0
functional setup at ss, balanced                 +3.841 ns      +3.775 ns      +3.773 ns
functional hold at ff, balanced                  +0.047 ns      +0.048 ns      +0.048 ns
shift setup at ss, balanced (``scan_en``)        +19.719 ns     +19.716 ns     +19.712 ns
shift hold at ff, balanced                       +0.047 ns      +0.048 ns      +0.048 ns
``scan_en`` hold at ff, balanced                 +0.164 ns      +0.164 ns      +0.165 ns
================================================ ============== ============== ==============

With the block's 30.7 mA a rail drawn evenly at the strap ends and the ring
fed at its four corners, the wrapper's own drop up to the strap ends is
6.66 mV (0.370%) on ``VDD`` and 5.99 mV (0.333%) on ``VSS``, from the
resistance of the ring and the joints. This is an example of a chip grid
inside the chip's 1.5% share, not a sign-off figure. The trial fails on a
wrapper without one pin, on a pin off its track, and on an abstract with one
strap end obstructed again, which it reports as 173 of 174 ends
(``make integration-trial-fails``). The trial has no chip clock tree and
reads no GDS.

Three revisions
===============

Three revisions ship, because the change order still waits for the service
provider's approval. In revision A the energy update of the search banks
wraps, and bit 31 of each channel's ``STATUS`` reads 0. In revision B the
update in all four search banks saturates at 0xFFFF_FFFF, and that bit
becomes a sticky overflow flag, cleared by writing 1 or by ``rst_n``.

Revision B is made by an ECO script on revision A's routed base, in wires
and vias alone: every cell of revision A, its spare cells and fillers
included, keeps its master and its place, and the macros, the clock tree and
the power grid are the same. The two flags are spare flops of the base on
an ungated ``clk`` leaf, because on a gated leaf a clear written while the
search is idle would never reach them. The outline and the pins are the same in every revision, so the
chip can swap one for the other without a new floorplan. The other views
must be taken as a set from the revision that is placed.

Revision C is revision B with two changes. A strobe counts only when
``handoff_strobe`` is sampled high at two successive edges, so the station
must hold its strobe for at least two ``clk`` cycles, and a taken strobe's
word reaches the pins 4 cycles after the first sampling edge, one cycle later
than in revisions A and B. Bit 6 of each channel's ``STATUS`` is
``lock_lost``, set when the channel's lock detector drops ``locked`` and
cleared by writing 1 or by ``rst_n``. Revision C is made on revision B's
routed layout in wires and vias alone, with the base's general spares, so
it keeps revision B's cells, outline, pins, clock tree and grid.

Software cannot tell the revisions apart by ``INFO``, which reads the same in
all three. The chip should record which one it carries in its own identification.

Figures that rest on the SRAM views
===================================

The kit ships the SRAM macros with a typical-corner Liberty view only
(tt, 1.8 V, 25 C). We time them at every corner from that view, with the
SRAMs' delays and checks scaled by the standard cells' widest spread from tt
to ss and to ff:

=============== ===== =====
SRAM arcs       late  early
=============== ===== =====
delays          2.15  0.60
checks          2.55  0.50
=============== ===== =====

The same factors apply at ss, tt and ff, on top of the 5% OCV that every cell
and net gets. Every figure that rests on the macros is therefore an estimate:

* the setup slack of paths into and out of the macros, among them the
  half-cycle read capture and the bank writes,
* hold on those paths at the fast corner,
* the slew and load limits at the SRAM pins, which come from the typical view,
* the static drop, which takes each macro at 5 mW rather than from a view.

No port path passes through a macro, since every port is registered next to
its pin, so the port arcs of the block's Liberty views do not rest on the SRAM
view.

What the chip must still do
===========================

Sign-off covers the block alone, so the following is left to chip
integration:

* choose the revision, take all views from that revision, and record the
  choice in the chip's identification,
* draw a met5 joint from the chip's ring onto the end square of every strap
  at both ends (174 joints), and keep the chip grid's drop up to the strap
  ends within its 1.5% share,
* balance ``clk`` and ``pclk`` to the block by the insertion delays in the
  Liberty views, and launch and capture every port in its own clock domain,
  with no path between the domains around the block,
* hold ``test_mode`` and ``scan_en`` low in mission mode, and wire the 17
  scan chains to the chip's test controller,
* drive every input and clock pin with a slew of 0.010 to 0.224 ns, derate
  the models' cell delays as its own cells, and leave their setup and hold
  arcs without derates,
* time the shift mode at chip level from the shift models, ``scan_en``
  included, and make scan patterns for the chosen revision,
* hold each reset low for at least 8 cycles of both clocks with both clocks
  running,
* run chip-level DRC and LVS on the merged GDS, which contains the kit's SRAM
  layouts.

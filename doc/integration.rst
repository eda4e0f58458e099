==============================
uplink_sync: integration notes
==============================

The uplink synchronizer is a hard block for the chip of the backup generator. It
tracks the primary's signal from the satellite and the backup's own signal
from the dummy load, hands their relative phases to the transmit NCO on the
switchover strobe, and passes the 68-bit transmit sample bus from its west
edge to its east edge. It is built in sky130A from sky130_fd_sc_hd cells and
seven sky130_sram_macros, as one flat level in a 2:1 rectangle. These notes
cover what the chip needs to place and wire it. What is seen at each port is
in the port interface document.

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
because the block is timed at 20 ns.

Inside the block each clock drives one tree, built with a skew bound. The
seven SRAM clock pins hang on the ``clk`` tree beside the flops. Gated
branches come from ``clock_gate`` cells (on ``sky130_fd_sc_hd__sdlclkp``) for
each front end, each group of eight search correlators, the tracking
correlators and each aligner. No clock leaves the block.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB half of the register
bridge. Both are active low. Each can be asserted at any time, alone or with
the other, and is released through a synchronizer inside the block, so the
reset controller of the chip needs no synchronizer of its own for them. Each reset
must be held low for at least 8 cycles of ``clk`` and 8 cycles of ``pclk``,
and both clocks must run while it is low. The block hears of the other
domain's reset only through a synchronizer on its own clock, so a stopped
clock would leave that half unaware of the reset. At the nominal clocks the
minimum is 160 ns.

Three effects of a core reset matter at chip level:

* ``bus_out`` is 0 from the moment ``rst_n`` falls until two cycles after the
  core leaves reset, so the transmit sample path is cut while the core is
  reset.
* The message store is emptied, and the station must load its pending
  messages again.
* An APB access in flight ends with ``pslverr`` high, or normally if the core
  had already answered.

``presetn`` alone affects only an APB access in flight and leaves every
register and core function running. The outcome for each access is in the
port interface document, section *Resets*.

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

Every flop is a scan flop. There are 17 chains (``SCAN_CHAINS``). Chains 0 to
15 run on ``clk`` and chain 16 on ``pclk``, each with at most 600 flops. They
are stitched by location after global placement, so their order and
lengths are read from the hand-off netlist, not from the RTL, where
``scan_out`` is tied low. No chain mixes clocks or ends on the first flop of
a synchronizer. In the netlist each ``scan_out`` follows the last flop of its
chain in every mode.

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
pattern generator must treat their read data as unknown.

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

Floorplan, supplies and routing
===============================

The outline is a 2:1 rectangle whose size follows from the measured cell
area, and the LEF view gives it. The pins are placed by interface:

====== ===============================================================
side   ports
====== ===============================================================
west   ``clk``, ``rst_n``, ADC samples and ``adc_strobe``, ``bus_in``
east   ``bus_out``, handoff port
north  ``pclk``, ``presetn``, APB port, message port
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
====== ===============================================================

The supplies are ``vccd1`` and ``vssd1``, the names that the SRAM macros
use, and their pins are on met5. Inside the block the grid runs met1 rails,
vertical met4 straps and horizontal met5 straps. Over the macros only met5
runs, with vias down to the macros' met4 supply pins. The chip connects its
grid to the met5 pins.

The static drop inside the block stays within 2% on each rail, counted from
the met5 pins with each SRAM taken at 5 mW. The drop in the chip grid up to
those pins adds to it, so the chip must keep its own share small enough that
the sum still meets its limit.

Signals inside the block use met1 to met4, and power uses met4 and met5.
met5 is the top metal of sky130A, so no chip routing can cross the block.
Signals connect at the pins on the edges, whose layers and positions are in
the LEF view.

Hand-off views
==============

``make views`` builds the hand-off views from the signed-off layout into
``build/uplink_sync/views/``:

======== ================================ ==============================================================
view     file                             contents
======== ================================ ==============================================================
GDS      ``uplink_sync.gds``              full layout with the cells and SRAM macros merged in
LEF      ``uplink_sync.lef``              outline, pins and routing obstructions
Liberty  ``uplink_sync_CORNER.lib``       timing model of the routed block, one for each corner
netlist  ``uplink_sync.v``                routed gate-level netlist with the scan chains stitched
SPEF     ``uplink_sync_CORNER.spef``      parasitics of the routed block, one for each corner
SDC      ``uplink_sync.sdc``              the functional mode's constraints as the views were written
======== ================================ ==============================================================

The corners are ``slow`` (ss_100C_1v60, max RC), ``typical`` (tt_025C_1v80,
nominal RC) and ``fast`` (ff_n40C_1v95, min RC). The mode SDCs themselves are
``constraints/uplink_sync_func.sdc`` and ``constraints/uplink_sync_shift.sdc``. The change order revision gets the same set under
``build/uplink_sync_eco/views/``.

Two revisions
=============

Two revisions ship, because the change order still waits for the service
provider's approval. In the base revision the energy update of the search
banks wraps, and bit 31 of each channel's ``STATUS`` reads 0. In the change
order revision the update in all four search banks saturates, and that bit
becomes a sticky overflow flag, cleared by writing 1.

The change order is applied as an ECO to the routed base layout. The macros,
the clock tree and the power grid are frozen, and at most 200 cells are
added or moved. The two new flops sit on the ungated ``clk`` leaf that serves
the status register, because on a gated leaf a clear written while the search
is idle would never reach them, and they join the nearest scan chain. The
outline, the pins and the LEF view are therefore the same in both revisions,
and the chip can swap one for the other without a new floorplan. The other
views must be taken as a set from the revision that is placed. Scan
patterns are made for each revision, since the new flops lengthen the chain
they join.

Software cannot tell the revisions apart, because ``INFO`` reads the same in
both. The chip should record which one it carries in its own identification.

Figures that rest on the SRAM views
===================================

The kit ships the SRAM macros with a typical-corner Liberty view only. We
time them at every corner from that view with a 10% derate, against 5% on
everything else. Every figure that rests on the macros is therefore an
estimate: the slack of paths into and out of the macros (among them the
half-cycle read capture and the bank read-modify-write), hold on those paths
at the fast corner, the slew at the address pins, and the static drop, which
takes each macro at 5 mW. No port path passes through a macro, since every
port is registered next to its pin, so the port arcs of the block's Liberty
view do not rest on the SRAM view.

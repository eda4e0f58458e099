=============
Design review
=============

The plan was reviewed before any design work, against the requirements, the
SRAM views and the sign-off rules, by working concrete cases through it. Each
row below is a fault that was shown with a failing case, except E1, which was
reported as one and turned out not to be. The plan and the
specification carry the fix, and the last column names the test or run that
covers it. A second review of the plan added cases S1 to S5, and a review of
the change order against the built revision A added E1 and E2. The review of
release 1.2's spare cells has a table of its own below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The south macro row (two load banks and both history memories, 2,276.8 um of macros) with three 30 um gaps needs 2,366.8 um and no longer fits a core sized for 0.447 mm2 of cells.
     - high
     - Rows fixed, macros mirrored in pairs so control faces share one gap and tied-off port 1 faces abut across 5 um (about 2,350 um). Where the area rule gives a narrower core, the row sets the width and the lower utilization is reported.
     - floorplan check in CI (rows, orientations, keep-outs, pin sides) and the placement record (run 02)
   * - R2
     - Front ends and searches (about 26,000 cells) under the four banks fill the western channel to 66 to 73% before taps, tree and repair.
     - high
     - Only read capture flops and the write-data group sit at each bank's pins. Correlator groups spread east, and placed density stays under about 60%.
     - placement records (runs 02, 05 and 09): mean density 53%, up to 71% in some 60 um bins (67.7% in run 09), so the 60% aim is missed while the 46% rule holds. The layout routed with no overflow and no violation (runs 04, 05 and 09). Cutting the SRAM data groups to their pin spans brought the worst bin to 62.4%, with 14 of 295 bins over 60% (run 13)
   * - R3
     - ``addr0`` allows 40 ps of input slew. A driver in the channel gives 63 to 79 ps at ss on the seven address pins of the side face.
     - medium
     - One ``inv_16`` per ``addr0`` bit, placed by script within about 10 um of its pin, with rows, taps and straps in the gaps. A pin is listed as a macro pin exception only where a run shows no cell meets it.
     - sign-off electrical on the routed layout (run 04): the inverters with a ``buf_12`` reach 40 to 50 ps, so the ``addr0`` pins are listed as macro pins
   * - R4
     - With ``presetn`` falling just before the ``clk`` edge that loads a control register, some bits take the new value. With ``rst_n`` alone, ``pready`` and ``pslverr`` change in mid-cycle of ``pclk``.
     - high
     - A foreign reset enters each half of the bridge only through a synchronizer on that half's clock, for assertion and release. Minimum reset lengths cover the extra cycles.
     - testbench runs ``reset_core``, ``reset_apb`` and ``reset_both`` (passing)
   * - R5
     - With ``scan_en`` held in both modes, no hold repair reaches the scan links, which fail at ff once capture lags launch by about 0.1 ns.
     - high
     - ``shift`` leaves ``scan_en`` free with the 10 ns scan budget, and so does the flow's SDC.
     - sign-off timing in ``shift`` with ``scan_en`` free (run 04, passing) and the scan shift simulation through all 17 chains
   * - R6
     - A channel locked at theta + pi inverts every soft symbol. A signed maximum picks a wrong slot, and the carrier field is half a turn off.
     - high
     - The aligner keeps the largest magnitude and its sign, and a negative sign advances that channel's carrier phase by half a cycle in the handoff word.
     - testbench run ``costas`` (passing)
   * - R7
     - At 30 correlators the last group covers bins up to 1,049, whose addresses wrap onto words 0 to 12 and count code phases 1 to 26 twice.
     - medium
     - Correlators beyond bin 1,022 write nothing.
     - testbench run ``wrap`` (passing; at 34 correlators the last group reaches bin 1,053)
   * - R8
     - Gate simulation fills memories at random or with ones, so first sums are swamped, and each new Doppler bin adds onto the previous totals.
     - medium
     - The first sweep of each search writes without reading.
     - testbench run ``doppler``, and gate simulation from random and all-ones starts (both passing, run 04)
   * - R9
     - Capture, a 32-bit add and ``din0`` in one stage use 9.6 of 10.5 ns, and the change order's saturation adds 0.8 to 1.1 ns.
     - medium
     - The sum is registered before ``din0`` (a four-cycle read-modify-write) and the add stage is at most six levels.
     - routed setup slack of the bank sum paths was 0.83 to 1.29 ns at ss (run 04), because synthesis built a small ripple adder where the path had slack. The flow's SDC now bounds those paths 4 ns inside the period (3 ns until run 37, where revision B's flag then missed setup by 0.06 ns), and the routed layouts keep at least 3.46 ns (run 05), 3.57 ns (run 09) and 3.49 ns (run 11), of which revision B's saturation takes 1.9 ns (run 14)
   * - R10
     - On a correlator group's gated leaf, a sticky bit cleared by software while the search is idle gets no clock edge.
     - medium
     - The change order's flops go on the ungated leaf of the status register and are listed as exceptions of the frozen clock tree.
     - not built yet: the change order comes after RTL freeze
   * - R11
     - Sign-off's ``utilisation_pct`` counts the macros and reads about 81% at the planned outline.
     - medium
     - 46% is standard-cell area over the core area that the macros leave free, measured by the floorplan check.
     - floorplan check in CI, seen to fail on a bad input (run 03)
   * - R12
     - With more than one sweep, the search takes that many times longer per Doppler bin.
     - low
     - ``search_ms_per_bin`` is measured at one sweep.
     - testbench run ``workload``: 31.0 ms per Doppler bin
   * - S1
     - At exactly two samples a chip, every code NCO phase from 0 to just below half a chip gives the same replica, so the DLL is blind inside that range and delays 0.3 chip apart read alike.
     - high
     - The code NCO chooses the decimation instant on the 40.92 Msps grid, and its phase goes into the handoff word's fraction.
     - testbench run ``review2``
   * - S2
     - With separate code and symbol differences, the same constant offset gives words one symbol apart depending on when the strobe comes.
     - high
     - One count per channel (symbol, period, chip, fraction), snapshot in one cycle and subtracted with borrows modulo one message. The aligner gives the symbol index one on between the carry that starts a symbol and its own count's update, and in the cycle in which a symbol end is pending, whenever the channel tracks, and both the snapshot and ``CODE_STATE`` take that index.
     - testbench run ``review2``, with strobes one sample into a symbol on each channel (they failed one symbol off before the handoff took the index one on), and run ``code_state``, with a ``CODE_STATE`` read in each cycle around the carry on both channels (it failed 18 reads while only the aligned handoff was corrected, run 36), and run ``code_state_phase``, with a read in each cycle around an epoch that moves the symbol phase and ends a symbol (it failed one read on each channel, cycle 9, before the pending symbol end counted, run 37)
   * - S3
     - A pass with no message boundary in its 16 offsets keeps the best noise result, and a strobe then sends it as valid.
     - high
     - A match is accepted only above a threshold, the index advances by itself between matches, and a strobe is refused unless both channels are locked and aligned.
     - testbench runs ``review2`` and ``costas`` (strobe cases)
   * - S4
     - Nothing said when a message slot is freed, so the port could block from the 65th message on.
     - medium
     - The store is a ring: a new message replaces the oldest, is valid after its eighth word and is never freed by a match.
     - testbench run ``messages`` (70 messages round the ring)
   * - S5
     - A reset of one domain clears the bridge's data registers while the other half still acts on the handshake, so a write of zeros or a zero read can result.
     - high
     - Address, write data and read data sit in crossing registers without reset, loaded only when a transfer starts or its response is formed.
     - testbench run ``reset_both``
   * - E1
     - Revision B's sign-off configuration was taken to fail the lock check, on the assumption that it must include a locked limits file of its own name.
     - reported high, not a fault
     - None. A configuration of that name which includes the locked limits of the block passes the lock check. The 200-cell bound of the change order stays in revision B's own configuration as a goal, because the targets of a late change are not locked.
     - the lock check of revision B's sign-off (runs 14 and 15, ``lock`` passed)
   * - E2
     - The carry from the load even bank (south-west, ``din0`` face at y = 422 um) to the register file in the north gap runs at least 1,350 um, about 0.18 pF. From a small carry gate at ss that is about 2.3 ns of delay and 2.9 ns of slew, so the electrical check and the 3.57 ns kept on the bank sums both fail. Hold repair with the flow's 0.1 ns margin would also buffer old endpoints (worst hold at ff +0.078 ns), and rerouted long nets need antenna rounds.
     - medium
     - The flags stand beside their channel's banks, so the long wires carry the clear and the read, which have a whole cycle. At 1.0 every new net over 450 um got a size-8 buffer at its driver and one every 450 um (14 in all, on nets of 1,061 to 1,425 um); 183 cells were budgeted and sign-off counted 187 added and none moved. On 1.1's layout the four long nets (1,094 to 1,459 um) get a size-8 buffer at each end and one more every 1,500 um (8 in all), and antenna repair runs only on the detailed wires. Hold is checked only at the new endpoints, with a named delay cell where one misses (none did). Both flags join chain 5, which grows from 568 to 570 flops at 1.0.
     - revision B's ECO run record (run 14: cells, rerouted nets, slack of the changed paths, new endpoints at +1.073 ns setup and +0.382 ns hold or more) and revision B's sign-off (runs 14 and 15: electrical, slack, antenna and frozen passed; run 20 at 1.1: 191 cells added, none moved, new endpoints at +1.102 ns setup and +0.323 ns hold or more)

Spare cells and the metal-only change order
===========================================

A review of release 1.2's plan, against the requirements, the change order's
scripts and records of release 1.1, the sign-off configurations and the flow
scripts, gave five more cases. The case names restart at S1 in this table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Sign-off counts every placed cell with a signal pin in ``cell_area_um2``, spares, ties and diodes included, and holds it at 506,222 um2 on both revisions. Release 1.1 left 4,392 um2, and spares at about 1% of the cells (some 5,000 um2) would fail both.
     - high
     - The islands take 2,765 um2 with their tie cells, and the general modules are cut to nine at a 300 um pitch (124 um2 each), 3,880 um2 in all. Sign-off read 505,617 um2 on both revisions.
     - sign-off's ``cell_area_um2`` on both revisions, and the spares' area on a line of its own in the spare check (runs 23 and 24)
   * - S2
     - The decode gates load the request address flops. Placed at the status register, release 1.1's first try broke the slew limit on six address flops (up to 2.24 ns), and a metal-only change can neither resize those flops nor add a buffer.
     - high
     - Decode and clear spares with four spare ``buf_4`` stand beside the request flops, read and next-state spares beside ``response_data_q``, and the change is mapped onto the base, timed and slew-checked before the base is called done.
     - the trial mapping's record (run 23) and revision B's electrical check (run 24)
   * - S3
     - The bank islands lacked the kinds placed between the banks. The nearest ``a21o`` would then be 1,350 um away in the north gap, and the set path, which had +1.07 to +1.33 ns beside the flag, would fail.
     - medium
     - Two ``mux2i_1``, two ``and2_1``, two ``a21o_1`` and two spare scan flops stand at the mouth of the gap between each channel's banks.
     - the new endpoints' setup slack in revision B's record and sign-off (run 24)
   * - S4
     - A dont-touch cell refuses connects and disconnects, so stitching, the scan enable tree and the tree builder would fail on dont-touch spare flops, and revision B's tie cuts would fail on every spare.
     - medium
     - Spare gates are dont-touch from insertion, spare flops only after the routing stage's hold repair. Revision B's script lifts the dont-touch on each spare it uses.
     - the base's flow log (13 spare flops kept from repair after hold repair) and the spare check on the routed base (run 23)
   * - S5
     - A spare check as first planned would fail on a correct base, since a correct spare flop has its clock, reset, scan enable and scan input connected and its output in a chain.
     - low
     - The check is stated by kind: gates with every input tied and the output open, flops with ``D`` tied, the clock on an ungated ``clk`` leaf, reset and scan enable on their nets, and ``SCD`` and ``Q`` in one chain.
     - ``make spare-check`` on the routed base, and ``make spare-check-fails``, where the check fails on a copy with one spare input floating (run 23)

Revision C on the general spares
================================

Two reviews of release 1.3's plan, against the requirements and the built
release 1.2 (the lock detector, the handoff, the register file, revision B's
patch and planner, the spare plan and the run records), gave three more
cases. The case names restart at C1 in this table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The ``lock_lost`` set taken as the lock detector's clear term (``step_q == 9`` with a next count of 8) fires when the count climbs through 8 about 8 ms after every track start, so the flag reads 1 on every channel that has just locked. Read as ``Q & ~D`` of ``locked_q`` alone, it fires on a start, a stop or a search of a locked channel.
     - high
     - The set is the clear term gated by ``locked_q`` in the patch, and ``Q & ~D`` of ``locked_q`` with tracking start, tracking stop and search start masked in the map. Sign-off proves the two equal.
     - the ``lock_lost`` run, which reads bit 6 as 0 after each channel locks and sees a start, a stop and a search set nothing, and its failing copies ``lock_lost_without_locked`` and ``lock_lost_on_every_fall`` (``make revision-c-lock-lost-fails``), and sign-off's ``equiv`` and ``rtl`` on revision C (runs 26 and 28)
   * - C2
     - Revision B's clear nets hold ``request_data_q[31]``, so a tap on them would clear bit 6 only on a write of 0x8000_0040, which also clears ``bank_overflow``. ``pwdata[6]`` is the APB pin on ``pclk``, an unregistered crossing that the crossing check and the equivalence proof reject.
     - high
     - A new ``and3`` of the ``STATUS`` word access, ``request_write_q`` and ``request_data_q[6]``, then an ``and2`` with each channel's page net, on the request group's last ``and3_1`` and ``and2_1`` and a north-gap module's ``and2_1``.
     - the ``lock_lost`` run's clear by a write of 0x40 on each channel, and its failing copy ``lock_lost_down_clear_stuck`` (``make revision-c-lock-lost-fails``), and sign-off's ``crossings`` and ``equiv`` on revision C (run 28)
   * - C3
     - Revision B's planner listed as new endpoints only the flop pins that the change wires. The take gate's enable, ``snapshot_valid_q`` and ``refused_q``, which the filter's AND2 feeds, would get no slack line and no hold repair.
     - medium
     - The ECO lists every timing check that the timer finds in the fan-out of a reconnected input, clock-gating checks included, and ``make eco-timing-c`` times each at ss and ff on the own extraction, failing where one has no positive slack.
     - revision C's endpoint table (10 endpoints, 3 of them found in the fan-out) against sign-off's parasitics, and revision C's sign-off (runs 26 and 28)

Hand-off package (release 1.4)
==============================

A review of release 1.4's plan for the hand-off package, against the built
release 1.3 and its run records, gave five cases. The case names restart at
H1 in this table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The views came from the layout tool, whose extraction reads about a tenth heavier than sign-off's (run 25) and whose output delays from a reference register read 0.336 ns away. A model compared with the flat netlist on that SPEF agrees by construction, and the chip would time another block than the one signed off.
     - high
     - SPEFs extracted in OpenROAD with the kit's OpenRCX rules, Liberty models written in OpenROAD from them one corner a session, with the port delays at the ``clk`` and ``pclk`` ports.
     - ``make spef-check`` (every revision and corner at +0.0000% in total and on the 500 largest nets), ``make model-check`` (1,486 figures a corner, all within 1.0 ps) and their failing twins (run 31)
   * - H2
     - A manifest written into ``views/`` before sign-off always matches, one kept only under ``build/`` is compared with nothing, and a kept GDS would copy the kit's layouts.
     - high
     - Views and manifest built under ``build/NAME/views``, the kept files copied into ``views/NAME/`` by ``make views-release``, the GDS, netlist and SPEFs kept by their manifest line, and ``[[rebuilt]]`` naming the kept files and the manifest.
     - sign-off's ``rebuilt`` on each revision, and its faults ``views_edited_lef`` and ``views_edited_manifest`` (runs 31 to 33)
   * - H3
     - The fault entries as first listed would not catch or would crash. The failing copies are ``-p0`` patches against the patched sources under ``build/``, the ``*-fails`` targets plant their damage in private folders, and a check that reads ``6_final.odb`` would start a rebuild in sign-off's copy.
     - high
     - Each entry damages the file that the ordinary check reads, lists the built files it reads in ``needs``, and runs the check with ``AS_BUILT=1`` or its script directly.
     - ``signoff run --release`` of each revision with ``faults`` judged (runs 32 and 33)
   * - H4
     - The SRAMs write at the falling edge, which can come after a core reset's assertion, and the reset reaches their control pins asynchronously, so "no write after the reset" fails on half the trials.
     - medium
     - The specification makes the word addressed in the cycle of the assertion undefined, and the run checks that no access is taken at a rising edge in reset, with reset edges in both halves of the cycle.
     - the ``reset_during_access`` run in A, B and C with the SRAM watch (``make reset-run``), and its failing copies (``make reset-run-fails``, run 31)
   * - H5
     - The signal source ran on through the core reset while the block's timebase restarted, so the search after the reset could not match a reference exactly.
     - medium
     - The source starts again at the release with the same arguments and seed, and a one-sweep search over two groups that the interrupted sweep had written is compared exactly with the model.
     - the ``reset_during_access`` run's comparison of ``PEAK``, ``PEAK_ENERGY`` and all 68 bins of each channel, and the fault ``reset_keeps_adding`` of revision A's sign-off (runs 31 to 33)

Supply hookup, models with the block's variation and the shift mode (release 1.5)
=================================================================================

A review of release 1.5's plan, against the released abstract, the
integration notes, the SDCs, the IR sources, the view and model scripts and
the integration trial's record, gave five cases. The case names restart at
P1 in this table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - OpenROAD's grid generator treats each pin shape of a placed block as an obstruction grown by met5 spacing, and trims a chip strap in line with a ``VDD`` strap 3.2 um short of the edge. The planned gap obstructions, grown the same way, would cover the strap too, so the good abstract would reach none of the 174 ends and the planted fault would show nothing.
     - high
     - The ring comes from the grid generator, and the 174 joints are drawn as fixed met5 wires from the ring onto each queried end square, with a via4 array at the ring. ``check_power_grid``, the trial's own count of ends reached and the router's DRC check follow, and the integration notes say that the chip draws the joints itself.
     - ``make integration-trial`` on A, B and C (174 of 174 ends, no unconnected node, no DRC violation) and the abstract with one end obstructed again in ``make integration-trial-fails`` (run 34)
   * - P2
     - Shift models with ``scan_en`` held at 1 would have no ``scan_en`` arc, so a late ``scan_en`` would pass chip timing unchecked, and the comparison under the shift SDC would fail on figures present on one side only.
     - high
     - The shift models are written under the shift SDC's own settings, ``test_mode`` at 1 and ``scan_en`` free, compared under that SDC, and the trial times ``scan_en`` against its 10 ns budget.
     - the shift-mode model comparison of each revision and corner, and the trial's shift timing (run 34)
   * - P3
     - The timer and the clock tree builder read a model's insertion delay raw, so no derate reaches it, and every insertion figure would miss a comparison with the flat netlist under 5% OCV.
     - high
     - The insertion delay stays a nominal balancing target, compared with the flat netlist without derates, and the notes say that the block's clock variation is carried in its setup and hold arcs.
     - the model comparison with the insertion rows read without derates on both sides (run 34)
   * - P4
     - Scalar arcs at zero input slew are optimistic behind a real driver: about 15 ps of setup behind ``buf_4`` at ss, more behind a long chip net, and a real clock slew moves the hold and clock-to-output arcs too.
     - high
     - The notes state an input slew range of 0.010 to 0.224 ns. Every arc is a table over the pin slews at the cell library's index points, and each input pin's capacitance is calibrated so that ``buf_4`` meets the flat netlist's arrival through the tables.
     - the model comparison at both ends of the range and behind ``buf_4`` in each revision, mode and corner (run 34), and the fault ``model_hold_arc_optimistic`` under sign-off in A, B and C (run 35)
   * - P5
     - Sign-off feeds the east strap ends at x = 2,370.0 um, 24.76 um inside the edge, where the configuration's comment said 10 um, so about 0.44 ohm of each strap fell in neither share of the drop.
     - low
     - The sources stay, the integration notes count that segment (0.009%) into the block's 0.5% share, and the comment gives the real position.
     - the integration notes' supply table (run 34), with sign-off's IR figures of run 33

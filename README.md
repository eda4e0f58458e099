# Hot-standby uplink synchronizer

`uplink_sync` is the uplink synchronizer of the backup generator in an SBAS
ground uplink station. It receives the primary's signal back from the GEO
satellite and the backup's own output into the dummy load, finds and tracks
code, carrier and symbol phase on both, and on a switchover strobe hands the
relative phases to the transmit NCO as one 48-bit word. A 68-bit transmit
sample bus passes through it in two register stages. The block is built in
sky130 (sky130_fd_sc_hd and the kit's SRAM macros) at 81.84 MHz, with about
38,000 cells and seven SRAMs.

Two revisions ship. Revision A is the design frozen with the RTL. Revision B
carries the change order: the energy update of the four search banks
saturates at 0xFFFF_FFFF instead of wrapping, and bit 31 of each channel's
`STATUS` is a sticky overflow flag. Since release 1.2 revision A's layout
holds spare cells, and revision B is made by a scripted ECO on that routed
base in wires and vias alone, so that the change order can follow the base
masks.

![Routed layout of revision A](runs/uplink_sync.png)

## Releases

| release | commit | runs | revision A | revision B |
|---|---|---|---|---|
| 1.0 | 1705064 | 15 | SIGNOFF PASS, 75.3 mW, 506,222 um2, setup +0.113 ns, hold +0.087 ns | SIGNOFF PASS, 75.3 mW, 507,772 um2, 187 ECO cells |
| 1.1 | 2024211 | 18, 20 | SIGNOFF PASS, 55.4 mW, 501,830 um2, setup +0.009 ns, hold +0.079 ns | SIGNOFF PASS, 55.5 mW, 503,377 um2, setup +0.009 ns, hold +0.078 ns, 191 ECO cells |
| 1.2 | c644d7d | 23, 24 | SIGNOFF PASS, 55.3 mW, 505,617 um2 with 3,880 um2 of spares, setup +0.059 ns, hold +0.071 ns | SIGNOFF PASS, 55.3 mW, 505,617 um2, setup +0.058 ns, hold +0.071 ns, metal only: 0 cells added, removed, resized or moved |

Release 1.2 is commit c644d7d. It lays revision A out again with 528 spare
cells (3,880 um2 with their tie cells) in islands beside the four banks'
write-data groups, between each channel's banks, at the register file's
request and response flops, and in nine general modules along the channel
and the north gap, and makes revision B on that base by changing wires and
vias alone. A clean checkout of c644d7d with an empty `build/` ran `make
signoff SIGNOFF_ARGS=--record` in 41 min, which gave SIGNOFF PASS for
`uplink_sync` (29 checks, the lock among them) and for `uplink_sync_eco` (30
checks, the frozen check of ports, pins, pin order, outline, clock tree and
base layers with no exception), and `make views` then built the hand-off
views of both revisions (run 24). Revision B used 186 of the 471 spare gates
and flops. Run 23 records the base, the faults met on the way and the trial
mapping of the change order. Releases 1.0 and 1.1 build from their own
commits, 1705064 and 2024211, with `make signoff` in a checkout of that
commit; 1.1's revision B is its all-layer ECO of 191 cells.

![Revision A with its spare cells marked by group](runs/uplink_sync_spares.png)

Release 1.1 is commit 2024211. It gates the SRAMs' port-0 clocks and the
clocks of the register groups that load in few cycles, and spreads the
placement so that no 60 um bin is over 60%. A clean checkout of 2024211
with an empty `build/` ran `make signoff SIGNOFF_ARGS=--record` in 38 min,
which gave SIGNOFF PASS for `uplink_sync` (29 checks, the lock among them)
and for `uplink_sync_eco` (30 checks), and `make views` then built the
hand-off views of both revisions (run 20). Run 19, an earlier clean checkout
of 1.1, had failed revision B on the change order's cell budget (207 of 200).

Of the power figure, 35 mW in every release is the fixed 5 mW per SRAM that
the specification's limits add to each of the seven macros for the IR drop
estimate; no design change moves it. At release 1.1 the rest is 20.4 mW,
against 40.3 mW at release 1.0 (run 18). Of the 19.85 mW saved, the SRAM
clock gates took 14.72 mW, the register clock gates 4.78 mW and the rest of
1.1 0.35 mW (run 21).

## Targets and results

The figures come from the runs recorded under `runs/` (`runs/index.rst`
lists them, with their commits). Run 24 is the clean-checkout sign-off of
both revisions at release 1.2's commit, and run 23 the base with spares,
its worst path of each timing class and the trial mapping of the change
order. Release 1.1's figures are those of run 20 (its clean checkout) and run
18 (its timing classes), run 21 the power measures laid out one at a time,
and run 17 revision B's saturate run.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.37 ns | 12.219 ns (81.84 MHz), slack >= 0 | +0.059 ns, a scan input in the functional mode (run 24) | +0.058 ns (run 24) |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.071 ns (run 24) | +0.071 ns (run 24) |
| half-cycle SRAM read at ss, SRAM derates 2.15 / 0.60 on delays, 2.55 on setup checks | at least +3 ns | +3.888 ns (run 23) | |
| bank-sum reserve for the change order at ss | at least 3 ns | +3.391 ns (run 23) | spent by the ECO, worst new sum +0.592 ns (run 24) |
| carrier NCO accumulate | one cycle | single-cycle path with no exception, +2.084 ns (run 23) | unchanged netlist |
| APB clock, asynchronous | 20 ns (50 MHz) | met, crossings bounded to one core period (run 24) | met (run 24) |
| port budgets from the mean clock arrival | ADC 4.9, bus 6.1, handoff 5.5, messages 4.9, APB 9 ns | met, port registers within 176 ps of the mean arrival (run 24) | met (run 24) |
| size | about 38,000 cells | 37,186 synthesized (run 24) | 37,288 synthesized (run 24) |
| change order | at most 200 cells added or moved | | metal only: 0 added, removed, resized or moved, 186 spares used, 630 nets rerouted (run 24) |
| memories | seven SRAMs | 7 macros, 1,829,239 um2 | the same macros |
| outline | 2:1 rectangle, frozen | die 2,394.76 x 1,204.96 um (run 24) | the same die |
| standard-cell area | at most 506,222 um2 (release 1.0's revision A) | 505,617 um2, of which 3,880 um2 are spares and their tie cells (run 24) | 505,617 um2, the same cells (run 24) |
| placed density | at most 60% in every 60 um bin | 59.2% in the densest bin, spares counted (run 23) | the same placement |
| SRAM switching inputs, routed slew at ss | 0.1 ns design limit | 0.092 ns worst (run 24) | 0.093 ns (run 24) |
| routing layers | signals met1 to met4, power met4 and met5 | held (run 24) | held (run 24) |
| search time per Doppler bin, one sweep | at most 43 ms | 31.0 ms (run 24) | 31.0 ms (run 24) |
| strobe to handoff word at the pins | at most 5 cycles | 3 cycles (run 24) | 3 cycles (run 24) |
| pass-through bus latency | exactly 2 cycles | 2 cycles (run 24) | 2 cycles (run 24) |
| static IR drop, SRAMs at 5 mW each | at most 2% per rail | 0.171% (3.08 mV), an estimate on the SRAMs' typical view (run 24) | 0.171% (run 24) |
| power on the workload, tt | at most 60 mW | 55.3 mW, an estimate on the SRAMs' typical view (run 24) | 55.3 mW (run 24) |
| DRC and LVS | clean | clean (run 24) | clean (run 24) |
| power grid and cells of revision B | frozen | | the same wires and vias of the grid, and every cell of A, fillers included, in its place (run 24) |
| testbench, coverage, gate simulation | pass, 90% lines and branches | pass, 99.9% of lines and 98.5% of branches, 20 of 20 (run 24) | pass with the saturate run, 99.9% and 98.7% (run 24) |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20 (run 24) | 27 of 30 and 17 of 20 (run 24) |
| testbench run time | about 40 s | 74 s (run 24, over) | 83 s (run 24, over) |

The SRAM-related figures, the IR drop and the power rest on the SRAMs'
typical view, scaled by the derates that the specification's timing section
derives from the kit's standard cells.

**Open items.** `signoff/pending` lists no row of the project's own. The
testbench's runs take longer than the 40 s that sign-off aims at, which
sign-off notes and does not fail. Sign-off's constraint check reads an early
check factor under 1 on the SRAMs as easing their hold checks, so sign-off's
SDCs keep the SRAMs' hold checks at the typical value, and only the layout's
SDC tightens them. `make power-report` splits the workload's power by unit,
SRAM and clock-gate domain on the project's own gate-level activity, and
refuses a missing or thin activity file, and its SAIF run of the workload
takes over 4 hours in the simulator. Run 22 records its tables on the
workload for releases 1.0 and 1.1's revision A. It was not run on release
1.2, whose power figures are sign-off's own, on its run of the workload. The
thinnest setup margin, +0.059 ns, is on a scan input timed in the functional
mode, where the chain's first flop sits behind a search group's clock gate
and its port path holds two hold cells that the fast corner needs (run 23).
The project's own timing-class table read the scan outputs at +0.022 ns
where sign-off reads the same path at +0.359 ns, and revision B's ECO report
read the down flag at +0.099 ns where sign-off's parasitics give +0.505 ns.
Run 25 traced the first gap to the layout tool's reading of an output delay
against its reference register and the second to its extractor, which gives
the wires about a tenth more capacitance. The own timing now runs in OpenROAD
on its own extraction and agrees with sign-off within 0.5 ps on every class
and new endpoint. The ECO's own report and repairs still use the layout
tool's extraction (`tools/README.rst`, section Own timing). The spare check reads connectivity only, and the
ECO's paths for a spare delay cell and a spare diode were not exercised,
because no new endpoint missed hold and the router left no antenna.

**RTL freeze** was declared at commit 7c57aa0, with 34 correlators: 464,984
um2 of synthesized cells give a core of 2,383.72 x 1,194.08 um and a die of
2,394.76 x 1,204.96 um by the 46% rule, which sets the width (the south macro
row needs 2,351.8 um). The outline stays at that size. After the freeze one
RTL change came because a test failed (the handoff's symbol field, commit
0d07830), and release 1.1 adds clock gates for power, listed with their
reasons in the specification. `make equiv-1.0` proves the netlist equal to
release 1.0's RTL with only the SRAM gates added, every other gate read as an
enable (run 18). Revision B's RTL is this RTL with `eco/revision_b.patch`,
which make applies to a copy.

## Building

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flop swap, placement, chain stitching (the default) |
| `make finish` | clock trees, routing, fill, final DEF, netlist, GDS and the layout picture of revision A |
| `make eco` | revision B: the patched sources, their synthesis and the metal-only ECO on revision A's routed base and its spares |
| `make revision-b` | revision B's final DEF and GDS |
| `make eco-c`, `make revision-c` | revision C: both patches, their synthesis and the metal-only ECO on revision B's routed layout, then its final DEF and GDS |
| `make views` | hand-off views of the three revisions: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make signoff` | the three revisions with their own checks, then `signoff run` on `signoff/uplink_sync.toml`, `signoff/uplink_sync_eco.toml` and `signoff/uplink_sync_c.toml` |
| `make signoff-a`, `make signoff-b`, `make signoff-c` | one revision's sign-off |
| `make same-as-1.2`, `make same-as-1.2-fails` | revision A's and B's DEF and GDS and B's layout commands against release 1.2's hashes (`runs/release_1_2_layouts.sha256`), and the check seen to fail on a changed DEF |
| `make power-report`, `make power-report-b` | one revision's power on the workload at the typical corner, by unit, SRAM and clock-gate domain (`power/power.tsv`) |
| `make test` | the checks of every landing (see below) |
| `make reset-check`, `make scan_shift`, `make equiv`, `make early`, `make macro-pin-check`, `make path-classes` | the project's own checks of revision A one by one |
| `make reset-check-b`, `make scan-shift-b`, `make equiv-b`, `make macro-pin-check-b`, `make grid-check` | those of revision B, and the comparison of the two power grids |
| `make spare-check`, `make spare-check-fails` | the spare cells of the routed base by group and kind, and the check seen to fail on a copy with one spare input floating |
| `make spares-picture` | revision A's layout with its spare cells marked by group |
| `make endpoint-slack-b`, `make endpoint-slack-c` | slack of a revision's new endpoints on sign-off's parasitics, setup at ss and hold at ff |
| `make eco-timing-b`, `make eco-timing-c`, `make eco-timing-fails` | the same endpoints on the project's own extraction, failing where one has no positive slack, and that check seen to fail |
| `make own-timing-table`, `make own-timing-check-fails` | the own timing of each timing class and of revision B's endpoints against sign-off's reports (run 25), and the comparison seen to fail |
| `make reset-check-c`, `make scan-shift-c`, `make equiv-c`, `make macro-pin-check-c`, `make grid-check-c` | revision C's own checks |
| `make revision-c-bench`, `make revision-c-filter-fails`, `make revision-c-lock-lost-fails` | revision C's strobe filter and lock-loss runs, and each seen to fail on copies that lack part of the change |
| `make change-picture-c` | revision C's layout with its rerouted nets and the spares it took |
| `make eco-repair-trial-c` | revision C's plan with the hold and antenna repairs forced, in a folder of its own |
| `make revision-b-broken-flag` | the saturate run on revision B, which must pass, and on a copy whose load channel never sets its overflow flag, which must fail |

`build/` holds every result, revision A under `build/uplink_sync`,
revision B under `build/uplink_sync_b` and revision C under
`build/uplink_sync_c`. Stages run again when the content of
their inputs changes. `make signoff` rebuilds everything from a clean
checkout.

`make test` runs the model's self-test, checks that the test vectors match
their generator, runs the four-state reset check, runs `signoff run
signoff/uplink_sync.toml --only lock,design,bench,mutants` (testbench and
mutants on the RTL), applies revision B's patch and runs its testbench
(`signoff run signoff/uplink_sync_eco.toml --only lock,design,bench`), sees
the saturate run fail on a copy of revision B whose load channel never sets
its overflow flag, applies revision C's patch and runs its testbench
(`signoff run signoff/uplink_sync_c.toml --only lock,design,bench`), sees
the strobe filter and lock-loss runs fail on copies of revision C that lack
part of the change, sees the own endpoint table fail on a missed setup,
takes the flow through placement, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed DEF, holds
the placed design to the floorplan and scan targets
(`scripts/check_floorplan.py`), sees the power grid comparison fail on a
moved strap, and sees the power report refuse a missing activity file, one
that is not SAIF and one that covers too few pins (`make
power-activity-check`). It ends with a line `tests: N passed, N failed`.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from it signs the block off. Synthesis, placement and routing,
simulation and equivalence use the tools listed in `tools/README.rst`, with
their versions and the step each one runs. OpenROAD draws the placement
picture, KLayout merges the GDS, and Verilator runs the testbench inside
`signoff`. The SRAMs are simulated with the cycle models in `tb/`, which take
inputs on the rising edge and read and write at the falling edge as the kit's
views do, without their delays and messages.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the block and its three revisions: clocks, resets, units, arithmetic, register map, timing |
| `doc/interface.rst` | ports, protocols, registers and the outcome of colliding requests |
| `doc/integration.rst` | notes for chip integration: clocks, modes, scan, supplies, views of the revisions |
| `doc/design_review.rst` | faults found in the plan and the test or run that covers each |
| `doc/model.rst` | the reference model, the signal source and the test scenarios |
| `eco/` | revision B's and C's patches and design files, the planner that maps a change onto the spares (`spares.py`, with one file of logic per revision), the ECO's layout script and their make rules |
| `runs/` | the run table and a record of each run that decided something |

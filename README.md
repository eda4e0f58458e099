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
`STATUS` is a sticky overflow flag. Revision B is made by a scripted ECO on
revision A's routed database.

![Routed layout of revision A](runs/uplink_sync.png)

## Release 1.0

Release 1.0 is commit 1705064. From a clean checkout with an empty `build/`,
`make signoff` built revision A, signed it off, applied the ECO and signed
revision B off, and both gave SIGNOFF PASS (run 15). `signoff run --release`
on the same build then gave SIGNOFF PASS for both configurations, and `make
views` built the hand-off views of both. The release runs passed although
`signoff/pending` lists the project's own placed-density row, which stays
open (below).

## Targets and results

The figures come from the runs recorded under `runs/` (`runs/index.rst`
lists them, with their commits). Run 15 is the clean-checkout sign-off of
both revisions at the release commit, run 11 the worst path of each timing
class on revision A, and runs 13 and 14 the closure of revision A and the
ECO of revision B.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.37 ns | 12.219 ns (81.84 MHz), slack >= 0 | +0.113 ns (run 15) | +0.112 ns (run 15) |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.087 ns (run 15) | +0.086 ns (run 15) |
| half-cycle SRAM read at ss, SRAM derates 2.15 / 0.60 on delays, 2.55 on setup checks | slack >= 0 | +3.406 ns (run 11) | |
| carrier NCO accumulate | one cycle | single-cycle path with no exception, +0.889 ns (run 11) | unchanged netlist |
| APB clock, asynchronous | 20 ns (50 MHz) | met, crossings bounded to one core period (run 15) | met (run 15) |
| port budgets from the mean clock arrival | ADC 4.9, bus 6.1, handoff 5.5, messages 4.9, APB 9 ns | met, port registers within 114 ps of the mean arrival (run 15) | met, 114 ps (run 15) |
| size | about 38,000 cells | 38,142 synthesized (run 15) | 38,239 synthesized, 187 cells added by the ECO (run 15) |
| change order | at most 200 cells added or moved | | 187 added, none moved (run 15) |
| memories | seven SRAMs | 7 macros, 1,829,239 um2 | the same macros |
| outline | 2:1 rectangle, frozen | die 2,394.76 x 1,204.96 um (run 15) | the same die |
| utilization | 46% (cells over the core the macros leave free) | core sized for 46% at freeze, 47.9% placed with the drivers and repair buffers (run 13) | |
| placed density | under about 60% everywhere | up to 62.4% in a 60 um bin, 14 of 295 bins over (miss, run 13) | |
| SRAM switching inputs, routed slew at ss | 0.1 ns design limit | 0.098 ns worst (run 15) | 0.098 ns (run 15) |
| routing layers | signals met1 to met4, power met4 and met5 | held (run 15) | held (run 15) |
| search time per Doppler bin, one sweep | at most 43 ms | 31.0 ms (run 15) | 31.0 ms (run 15) |
| strobe to handoff word at the pins | at most 5 cycles | 3 cycles (run 15) | 3 cycles (run 15) |
| pass-through bus latency | exactly 2 cycles | 2 cycles (run 15) | 2 cycles (run 15) |
| static IR drop, SRAMs at 5 mW each | at most 2% per rail | 0.233% (4.19 mV), an estimate on the SRAMs' typical view (run 15) | 0.233% (run 15) |
| power on the workload | reported | 75.3 mW, an estimate on the SRAMs' typical view (run 15) | 75.3 mW (run 15) |
| DRC and LVS | clean | clean (run 15) | clean (run 15) |
| power grid of revision B | frozen | | the same wires and vias as revision A (run 15) |
| testbench, coverage, gate simulation | pass, 90% lines and branches | pass, 99.9% of lines and 98.5% of branches, 20 of 20 (run 15) | pass with the saturate run, 99.9% and 98.7%, 22 of 22 (run 15) |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20 (run 15) | 27 of 30 and 17 of 20 (run 15) |
| testbench run time | about 40 s | 53 s (run 15, over) | 65 s (run 15, over) |

Run 15 signed off commit 1705064. The SRAM-related figures, the IR drop and
the power rest on the SRAMs' typical view, scaled by the derates that the
specification's timing section derives from the kit's standard cells.

**Open items.** One item of the project's own stays in `signoff/pending`:
the placed density peaks at 62.4% in a 60 um bin (14 of 295 bins over 60%),
in the north gap and the channel, after the SRAM data groups were cut to
their pin spans (run 13). The testbench's runs take longer than the 40 s that
sign-off aims at, which sign-off notes and does not fail. Sign-off's
constraint check reads an early check factor under 1 on the SRAMs as easing
their hold checks, so sign-off's SDCs keep the SRAMs' hold checks at the
typical value, and only the layout's SDC tightens them.

**RTL freeze** was declared at commit 7c57aa0, with 34 correlators: 464,984
um2 of synthesized cells give a core of 2,383.72 x 1,194.08 um and a die of
2,394.76 x 1,204.96 um by the 46% rule, which sets the width (the south macro
row needs 2,351.8 um). The outline stays at that size. One RTL change came
after the freeze, because a test failed: the handoff's symbol field was one
symbol low for a strobe one sample into a symbol (commit 0d07830). Revision
B's RTL is the frozen RTL with `eco/revision_b.patch`, which make applies to
a copy.

## Building

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flop swap, placement, chain stitching (the default) |
| `make finish` | clock trees, routing, fill, final DEF, netlist, GDS and the layout picture of revision A |
| `make eco` | revision B: the patched sources, their synthesis and the ECO on revision A's routed database |
| `make revision-b` | revision B's final DEF and GDS |
| `make views` | hand-off views of both revisions: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make signoff` | both revisions with their own checks, then `signoff run` on `signoff/uplink_sync.toml` and `signoff/uplink_sync_eco.toml` |
| `make signoff-a`, `make signoff-b` | one revision's sign-off |
| `make power-report`, `make power-report-b` | one revision's power on the workload at the typical corner, by unit, SRAM and clock-gate domain (`power/power.tsv`) |
| `make test` | the checks of every landing (see below) |
| `make reset-check`, `make scan_shift`, `make equiv`, `make early`, `make macro-pin-check`, `make path-classes` | the project's own checks of revision A one by one |
| `make reset-check-b`, `make scan-shift-b`, `make equiv-b`, `make macro-pin-check-b`, `make grid-check` | those of revision B, and the comparison of the two power grids |
| `make revision-b-broken-flag` | the saturate run on revision B, which must pass, and on a copy whose load channel never sets its overflow flag, which must fail |

`build/` holds every result, revision A under `build/uplink_sync` and
revision B under `build/uplink_sync_b`. Stages run again when the content of
their inputs changes. `make signoff` rebuilds everything from a clean
checkout.

`make test` runs the model's self-test, checks that the test vectors match
their generator, runs the four-state reset check, runs `signoff run
signoff/uplink_sync.toml --only lock,design,bench,mutants` (testbench and
mutants on the RTL), applies revision B's patch and runs its testbench
(`signoff run signoff/uplink_sync_eco.toml --only lock,design,bench`), sees
the saturate run fail on a copy of revision B whose load channel never sets
its overflow flag, takes the flow through placement, proves the placed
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
| `doc/specification.rst` | the block and both revisions: clocks, resets, units, arithmetic, register map, timing |
| `doc/interface.rst` | ports, protocols, registers and the outcome of colliding requests |
| `doc/integration.rst` | notes for chip integration: clocks, modes, scan, supplies, views of both revisions |
| `doc/design_review.rst` | faults found in the plan and the test or run that covers each |
| `doc/model.rst` | the reference model, the signal source and the test scenarios |
| `eco/` | revision B's patch, its design file, the ECO's netlist edit and layout script |
| `runs/` | the run table and a record of each run that decided something |

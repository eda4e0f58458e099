# Hot-standby uplink synchronizer

`uplink_sync` is the uplink synchronizer of the backup generator in an SBAS
ground uplink station. It receives the primary's signal back from the GEO
satellite and the backup's own output into the dummy load, finds and tracks
code, carrier and symbol phase on both, and on a switchover strobe hands the
relative phases to the transmit NCO as one 48-bit word. A 68-bit transmit
sample bus passes through it in two register stages. The block is built in
sky130 (sky130_fd_sc_hd and the kit's SRAM macros) at 81.84 MHz, with about
38,000 cells and seven SRAMs.

![Routed layout](runs/uplink_sync.png)

## Targets and results

The figures come from the runs recorded under `runs/` (`runs/index.rst`
lists them). Run 09 is the sign-off pass on the layout that stands, and run 10
the pass with the testbench that stands.

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.37 ns | 12.219 ns (81.84 MHz), slack >= 0 | +0.105 ns worst over both modes and corners | 09 |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.078 ns | 09 |
| APB clock, asynchronous | 20 ns (50 MHz) | met, crossings bounded to one core period | 09 |
| port budgets from the mean clock arrival | ADC 4.9, bus 6.1, handoff 5.5, messages 4.9, APB 9 ns | met (sdc, constrained and slack checks), port registers within 120 ps of the mean arrival | 09 |
| size | about 38,000 cells | 38,184 synthesized (34 correlators) | 09 |
| memories | seven SRAMs | 7 macros, 1,829,239 um2 | 09 |
| outline | 2:1 rectangle | die 2,394.76 x 1,204.96 um (1.987), held at its frozen size | 09 |
| utilization | 46% (cells over the core the macros leave free) | 45.84% at the floorplan, 47.5% placed with repair buffers | 09 |
| routing layers | signals met1 to met4, power met4 and met5 | held by the routing check and the floorplan check | 09 |
| search time per Doppler bin, one sweep | at most 43 ms | 31.0 ms | bench `workload` |
| strobe to handoff word at the pins | at most 5 cycles | 3 cycles | bench `workload` |
| pass-through bus latency | exactly 2 cycles | 2 cycles | bench `workload` |
| carrier NCO accumulate | one cycle | one cycle: the bank words of the `workload`, `doppler` and `wrap` runs equal the model's, which adds the word once per sample | bench |
| static IR drop, SRAMs at 5 mW each | at most 2% per rail | 0.236% (4.25 mV), an estimate on the SRAMs' typical view | 09 |
| DRC and LVS | clean | clean (KLayout deck, Magic and Netgen) | 09 |
| testbench, coverage, gate simulation | pass, 90% lines and branches | pass, 98.5% of lines and 98.0% of branches, pass (20 of 20) | 09 |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20; the seven survivors change nothing the documents define | 10 |
| placed density | under about 60% everywhere | up to 67.7% in a 60 um bin (miss) | 09 |
| setup slack kept for the change order on the bank sums | about 3 ns | 3.57 ns | 09 |

**Sign-off:** `make signoff` gave SIGNOFF PASS on commit 6f5e16d (run 10),
and the project's own checks (scan shift through every chain, four-state
reset check, floorplan and scan targets) passed with it. Two items of the
project's own stay open in `signoff/pending`, with their figures and causes:

- placed density: up to 67.7% in a 60 um bin, where the specification aims
  at 60%;
- the locked limits plan 76,000 cells, twice the 38,000 of the requirements.

The testbench's ten runs take 55 s together, over the 40 s that sign-off
aims at. No run yet cuts an aligner pass short, and the interface gives no
exact latency for a `BIN_ENERGY` read (`runs/10_mutant_survivors.rst` lists
these weak points).

The design is one flat level, so sign-off's timing is the flat timing of the
block. The change order (saturating bank update) is not done yet.

**RTL freeze** was declared at commit 7c57aa0, with 34 correlators: 464,984
um2 of synthesized cells give a core of 2,383.72 x 1,194.08 um and a die of
2,394.76 x 1,204.96 um by the 46% rule, which sets the width (the south macro
row needs 2,351.8 um). The outline stays at that size. One RTL change came
after the freeze, because a test failed: the handoff's symbol field was one
symbol low for a strobe one sample into a symbol (commit 0d07830).

## Building

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flop swap, placement, chain stitching (the default) |
| `make finish` | clock trees, routing, fill, final DEF, netlist, GDS and the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC (`build/uplink_sync/views/`) |
| `make signoff` | the whole flow, the scan shift simulation, then `signoff run signoff/uplink_sync.toml` |
| `make test` | the checks of every landing (see below) |
| `make reset-check`, `make scan_shift`, `make equiv`, `make early` | the project's own checks one by one |

`build/` holds every result. Stages run again when the content of their
inputs changes. `make` rebuilds everything from a clean checkout.

`make test` runs the model's self-test, checks that the test vectors match
their generator, runs the four-state reset check, runs `signoff run
signoff/uplink_sync.toml --only lock,design,bench,mutants` (testbench and
mutants on the RTL), takes the flow through placement, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed DEF, and
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.py`). It ends with a line `tests: N passed, N
failed`.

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
| `doc/specification.rst` | the block: clocks, resets, units, arithmetic, register map |
| `doc/interface.rst` | ports, protocols, registers and the outcome of colliding requests |
| `doc/integration.rst` | notes for chip integration: clocks, modes, scan, supplies, views |
| `doc/design_review.rst` | faults found in the plan and the test or run that covers each |
| `doc/model.rst` | the reference model, the signal source and the test scenarios |
| `runs/` | the run table and a record of each run that decided something |

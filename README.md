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

The figures come from the runs recorded under `runs/` (the table there lists
them), on the commit that adds this README unless the run says otherwise.

RESULTS_TABLE

**The block is not signed off.** Every miss stands in `signoff/pending` with
its figure and cause, and the same list is in the table above.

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

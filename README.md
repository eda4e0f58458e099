# Hot-standby uplink synchronizer

`uplink_sync` is the uplink synchronizer of the backup generator in an SBAS
ground uplink station. It receives the primary's signal back from the GEO
satellite and the backup's own output into the dummy load, finds and tracks
code, carrier and symbol phase on both, and on a switchover strobe hands the
relative phases to the transmit NCO as one 48-bit word. A 68-bit transmit
sample bus passes through it in two register stages. The block is built in
sky130 (sky130_fd_sc_hd and the kit's SRAM macros) at 81.84 MHz, with about
38,000 cells and seven SRAMs.

Three revisions ship. Revision A is the design frozen with the RTL. Revision B
carries the change order: the energy update of the four search banks
saturates at 0xFFFF_FFFF instead of wrapping, and bit 31 of each channel's
`STATUS` is a sticky overflow flag. Revision C is revision B with two fixes:
a handoff strobe counts only when it is sampled high at two successive
edges, and bit 6 of each channel's `STATUS` is a sticky `lock_lost` flag.
Since release 1.2 revision A's layout holds spare cells. Revision B is made
by a scripted ECO on that routed base, and revision C by a second one on
revision B's routed layout, both in wires and vias alone, so that each can
follow the base masks.

![Routed layout of revision A](runs/uplink_sync.png)

## Releases

| release | commit | runs | revision A | revision B | revision C |
|---|---|---|---|---|---|
| 1.0 | 1705064 | 15 | SIGNOFF PASS, 75.3 mW, 506,222 um2, setup +0.113 ns, hold +0.087 ns | SIGNOFF PASS, 75.3 mW, 507,772 um2, 187 ECO cells | |
| 1.1 | 2024211 | 18, 20 | SIGNOFF PASS, 55.4 mW, 501,830 um2, setup +0.009 ns, hold +0.079 ns | SIGNOFF PASS, 55.5 mW, 503,377 um2, setup +0.009 ns, hold +0.078 ns, 191 ECO cells | |
| 1.2 | c644d7d | 23, 24 | SIGNOFF PASS, 55.3 mW, 505,617 um2 with 3,880 um2 of spares, setup +0.059 ns, hold +0.071 ns | SIGNOFF PASS, 55.3 mW, 505,617 um2, setup +0.058 ns, hold +0.071 ns, metal only: 0 cells added, removed, resized or moved | |
| 1.3 | e565cc5 | 25 to 29 | the layout of 1.2, SIGNOFF PASS, 55.3 mW, setup +0.059 ns, hold +0.071 ns | the layout of 1.2, SIGNOFF PASS, 55.3 mW, setup +0.058 ns, hold +0.071 ns | SIGNOFF PASS, 55.3 mW, 505,617 um2, setup +0.057 ns, hold +0.071 ns, metal only on B: 0 cells added, removed, resized or moved, 26 spares used |
| 1.4 | 1ae450b | 31 to 33 | the layout of 1.2, SIGNOFF PASS at --release, 5 of 5 faults caught, 55.3 mW, setup +0.059 ns, hold +0.071 ns, views kept and rebuilt equal | the layout of 1.2, SIGNOFF PASS at --release, 7 of 7 faults caught, 55.3 mW, setup +0.058 ns, hold +0.071 ns, views kept and rebuilt equal | the layout of 1.3, SIGNOFF PASS at --release, 12 of 12 faults caught, 55.3 mW, setup +0.057 ns, hold +0.071 ns, views kept and rebuilt equal |

Release 1.5 is not yet declared. Its parts are in main: an abstract whose
met5 obstruction leaves every supply strap end reachable, an integration
trial that joins all 174 strap ends to a supply ring, Liberty models that
carry the block's derates in their setup and hold arcs as tables over a
stated slew range, shift-mode models, and landing checks that run side by
side (run 34). Since commit f6021fc the RTL also repairs `CODE_STATE`'s
symbol field: a read in the ten or so cycles after the carry that starts a
symbol returned the new chip and period with the previous symbol. Since
commit 50be37a it also covers an epoch that moves the symbol phase and ends
a symbol at once (with `persistence` 2), where for one cycle a read gave
chip 0 of period 0 with the previous symbol. Both repairs are in the RTL
that all three revisions share, so revision A was laid out again, and
revisions B and C were made again by their metal-only ECOs on the new base.
For run 37 the base gained spares beside the lock detectors and keeps the
bank sum paths 4 ns inside the period, since both change orders missed
setup on the first placement without them.
`signoff run --record` then gave SIGNOFF PASS for `uplink_sync` (31 checks), `uplink_sync_eco` (32) and `uplink_sync_c` (32) (run 37).
No `--release` run was made of these layouts. Runs 34 and 35 were made on
release 1.3's layouts.

Release 1.4 is commit 1ae450b. It adds the hand-off package: under
`views/`, each revision's abstract, Liberty models, mode SDCs and view
manifest, which sign-off compares with a fresh build, with the SPEFs and
models built in OpenROAD from sign-off's kind of extraction and checked
against it and against the flat netlist (run 31). It puts the project's own
planted faults under sign-off, and adds a testbench run that resets the core
during bank and message store accesses. A clean checkout of 1ae450b with an
empty `build/` ran `make signoff SIGNOFF_ARGS=--record` in 162 min, which
gave SIGNOFF PASS for `uplink_sync` (31 checks), `uplink_sync_eco` (32) and
`uplink_sync_c` (32) with `rebuilt` judged and the record unchanged. In the
same build folder `signoff run --release` then gave SIGNOFF PASS for each,
with 32, 33 and 33 checks passed and 5 of 5, 7 of 7 and 12 of 12 planted
faults caught, with `rebuilt` and `faults` judged and no pending row. The
three layouts equal release 1.3's by hash (`make same-as-1.3`, 8 same) and
every kept view was rebuilt with the same bytes (run 33). The RTL and the
layouts are those of release 1.3.
Releases 1.0 to 1.3 build from their own commits, 1705064, 2024211,
c644d7d and e565cc5, with `make signoff` in a checkout of that commit
(runs 15, 20, 23 and 28); run 33 did not build them again.

Release 1.3 is commit e565cc5. It adds revision C, made on revision B's
routed layout by changing wires and vias alone, with 3 spare flops and 23
spare gates and buffers, most of them from three general modules. A clean
checkout of e565cc5 with an empty `build/` ran `make signoff
SIGNOFF_ARGS=--record` in 84 min, which gave SIGNOFF PASS for
`uplink_sync` (29 checks), `uplink_sync_eco` (30 checks) and `uplink_sync_c`
(30 checks, the frozen check against revision B with no exception among
them), and `make views` then built the hand-off views of the three
revisions (run 28). Revisions A and B built to release 1.2's layouts, shown
by hash (`make same-as-1.2`). Run 25 brought the project's own timing into
line with sign-off's, run 26 made revision C, and run 27 was a clean
checkout of an earlier commit whose mutants check found a gap in the
lock-loss run. Run 29 is the power report on the workload for revision A's
layout, which 1.2 and 1.3 share. Releases 1.0, 1.1 and 1.2 build from their own commits,
1705064, 2024211 and c644d7d, with `make signoff` in a checkout of that
commit.

![Revision C with its rerouted nets and the spares it took](runs/uplink_sync_c_change.png)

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
mapping of the change order. 1.1's revision B is its all-layer ECO of 191
cells.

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

## Hand-off package

A chip team takes the block as a hard macro. For each revision `views/NAME/`
holds what it reads directly, and `make views` rebuilds the rest from the
committed sources with the same bytes. NAME is `uplink_sync` for revision A,
`uplink_sync_b` for B and `uplink_sync_c` for C. Every view names the block
`uplink_sync`, and `doc/integration.rst` describes each one.

| view | kept as | written by | checked by | result |
|---|---|---|---|---|
| LEF abstract `uplink_sync.lef` | file | the layout tool, with met5 cut back to the gaps between the supply straps | integration trial, sign-off's `rebuilt` | 375 of 375 pins routed out on met1 to met4 with no router violation, and 174 of 174 strap ends joined to a ring with no unconnected supply node and no DRC violation, in each revision (run 37) |
| Liberty `uplink_sync_ss.lib`, `_tt.lib`, `_ff.lib` (functional) and `uplink_sync_shift_ss.lib`, `_tt.lib`, `_ff.lib` (shift) | file | OpenROAD, one corner a session, from the view SPEF, its arcs replaced by tables of the flat netlist's figures with the mode's derates in the setup and hold arcs | `make model-check` against the flat routed netlist on its SPEF, at both ends of the 0.010 to 0.224 ns slew range and behind `buf_4`, sign-off's `rebuilt` | 4,464 figures a functional model and 4,512 a shift model, every one within 0.3 ps and none more than 0.2 ps optimistic, in A, B and C at ss, tt and ff (run 37) |
| SDC `uplink_sync_func.sdc`, `uplink_sync_shift.sdc` | file | OpenROAD, read back on the ss parasitics | sign-off's `rebuilt` | equal on rebuild (run 37) |
| SPEF at ss, tt and ff | manifest line | OpenROAD with the kit's OpenRCX rules | `make spef-check` against sign-off's extraction | +0.0000% in total and on each of the 500 largest nets, every revision and corner (run 37) |
| routed netlist `uplink_sync.v` | manifest line | the layout tool's final netlist | sign-off's `equiv`, `rtl` and `gatesim` on the same netlist | pass in every revision (run 37) |
| GDS `uplink_sync.gds` | manifest line | KLayout's merge, dates zeroed | sign-off's `drc` and `lvs` on the same layout | clean in every revision (run 37) |
| `manifest.sha256` | file | `make views` | sign-off's `rebuilt` | equal on rebuild (run 37) |

The netlist, the GDS and the SPEFs are kept by their manifest line alone. The
requirements forbid committing netlists, GDS and SPEF, and the merged GDS
holds the kit's cell and SRAM layouts. Sign-off's `rebuilt` compares every
kept file and the manifest with the ones just built, and two planted faults
per revision (an edited abstract, an edited manifest line) show it failing.

The integration trial (`make integration-trial`, run 37) places the block
from its LEF in a 2,707.56 x 1,517.76 um wrapper with a supply ring, joins
both ends of each of the 87 met5 straps to the ring with fixed met5 wires,
routes every signal pin out, and times the wrapper on the models in both
modes. With the chip's clocks balanced to the insertion delay that the
models give the clock pins, as `doc/integration.rst` asks, the worst
functional setup of the three revisions is +3.773 ns at ss (C) and the
worst hold +0.047 ns at ff (A), and `scan_en` meets its 10 ns budget with
+19.712 ns of setup at ss in the shift mode (C) (run 37). The wrapper's own drop to the strap ends
is 0.370% on `VDD`, inside the chip's 1.5% share. It is an own trial of the
views, not a sign-off check.

![Revision A in the trial's wrapper, with the supply ring and the joints to every strap end](runs/34_integration_trial.png)

The block's share of the 2% static drop is 0.5%. Sign-off's 0.173% plus the
0.009% of the 24.76 um of strap beyond its east sources make 0.18%
(`doc/integration.rst`, section Supplies and routing).

The models count their arcs from the `clk` and `pclk` pins and include the
insertion delay, which is 3.80 to 3.90 ns for `clk` at ss over the slew range in revision A (run 37). The SDC's port budgets
count instead from the register nearest the mean clock arrival, and timers
read such a budget in two ways. Sign-off times in OpenROAD, which gives the
scan outputs of revision A +0.359 ns of setup at ss and +0.322 ns of hold at
ff (run 31, equal to sign-off's own reports). The layout tool reads +0.022 ns
and +0.199 ns on the same layout (run 25). Both readings are of release 1.3's
layout and were not made again on the present one. Sign-off's figures are the
signed-off ones, and the models use neither reading.

Not checked, and why:

- The input pins' capacitances are fitted to the specification's `buf_4`.
  Behind a weaker driver the chip's timer reads the driver's delay into a
  pin up to an eighth of the pin's load short (run 34), and behind a chip net
  the slew reaches the pin through the model's tables alone.
- The resets appear as recovery and removal arcs, without the functional
  mode's one-period bound.
- The trial has no chip clock tree, reads no GDS, and draws the block's
  current evenly at the strap ends.
- The plan keeps the routed netlist in `views/NAME/`. It stays out of the
  repository, as above, and is kept by its manifest line.

## Targets and results

The figures come from the runs recorded under `runs/` (`runs/index.rst`
lists them, with their commits). Run 37 is the record sign-off of the
present layouts, in a build folder that held run 36's results. Run 36 was
the record sign-off of the layouts before the second `CODE_STATE` repair,
from an empty build folder. Runs 34 and 35 and the runs before them were
made on the layouts of release 1.3 or earlier. Run 33 is the clean-checkout sign-off of
release 1.4, with the record run and the three release runs, and gave the
same setup, hold, power, area and wire length as run 28. Run 32 was the
first release run of 1.4's parts, on run 30's layouts, and run 31 holds their records
(views, models, integration trial, planted faults, reset run). Run 28 is the clean-checkout sign-off of
the three revisions at release 1.3's commit, run 26 revision C's ECO, run 25
the own timing against sign-off's, and run 29 the power report on the
workload. Run 23 is the base with spares, its worst path of each timing
class and the trial mapping of the change order. Release 1.1's figures are
those of run 20 (its clean checkout) and run 18 (its timing classes), run 21
the power measures laid out one at a time, and run 17 revision B's saturate
run.

| target | specification | revision A | revision B | revision C |
|---|---|---|---|---|
| core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.37 ns | 12.219 ns (81.84 MHz), slack >= 0 | +0.042 ns, a scan input in the functional mode (run 37) | +0.038 ns (run 37) | +0.037 ns (run 37) |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.048 ns, a scan input in the functional mode (run 37) | +0.049 ns (run 37) | +0.049 ns (run 37) |
| new endpoints of the change, clock-gating checks included, on sign-off's parasitics | setup and hold positive | | 133 endpoints, worst setup +1.099 ns, hold +0.259 ns (run 37) | 10 endpoints, worst setup +2.555 ns, hold +0.214 ns (run 37) |
| half-cycle SRAM read at ss, SRAM derates 2.15 / 0.60 on delays, 2.55 on setup checks | at least +3 ns | +3.735 ns (run 37) | | |
| bank-sum reserve for the change order at ss | at least 4 ns | +4.212 ns (run 37) | spent by the ECO, see the new endpoints | unchanged paths |
| carrier NCO accumulate | one cycle | single-cycle path with no exception, +0.894 ns (run 37) | unchanged netlist | unchanged netlist |
| APB clock, asynchronous | 20 ns (50 MHz) | met, crossings bounded to one core period (run 37) | met (run 37) | met (run 37) |
| port budgets from the mean clock arrival | ADC 4.9, bus 6.1, handoff 5.5, messages 4.9, APB 9 ns | met, port registers within 174 ps of the mean arrival (run 37) | met (run 37) | met (run 37) |
| size | about 38,000 cells | 37,187 synthesized (run 37) | 37,404 synthesized (run 37) | 37,366 synthesized (run 37) |
| change order | at most 200 cells added or moved | | metal only: 0 added, removed, resized or moved, 178 spares used (run 37) | metal only on B: 0 added, removed, resized or moved, 26 spares used (run 37) |
| memories | seven SRAMs | 7 macros, 1,829,239 um2 | the same macros | the same macros |
| outline | 2:1 rectangle, frozen | die 2,394.76 x 1,204.96 um (run 37) | the same die | the same die |
| standard-cell area | at most 506,222 um2 (release 1.0's revision A) | 506,119 um2, of which 3,970 um2 are spares and their tie cells (run 37) | 506,119 um2, the same cells (run 37) | 506,119 um2, the same cells (run 37) |
| placed density | at most 60% in every 60 um bin | 58.9% in the densest bin, spares counted (run 37) | the same placement | the same placement |
| SRAM switching inputs, routed slew at ss | 0.1 ns design limit | 0.088 ns worst (run 37) | 0.090 ns (run 37) | 0.090 ns (run 37) |
| routing layers | signals met1 to met4, power met4 and met5 | held (run 37) | held (run 37) | held (run 37) |
| search time per Doppler bin, one sweep | at most 43 ms | 31.0 ms (run 37) | 31.0 ms (run 37) | 31.0 ms (run 37) |
| strobe to handoff word at the pins | at most 5 cycles | 3 cycles (run 37) | 3 cycles (run 37) | 4 cycles, the strobe sampled at two edges (run 37) |
| pass-through bus latency | exactly 2 cycles | 2 cycles (run 37) | 2 cycles (run 37) | 2 cycles (run 37) |
| static IR drop, SRAMs at 5 mW each | at most 2% per rail | 0.173% (3.11 mV), an estimate on the SRAMs' typical view (run 37) | 0.173% (run 37) | 0.173% (run 37) |
| power on the workload, tt | at most 60 mW | 55.3 mW, an estimate on the SRAMs' typical view (run 37), 55.4 mW on the own report for release 1.3's layout (run 29) | 55.3 mW (run 37) | 55.3 mW (run 37) |
| DRC and LVS | clean | clean (run 37) | clean (run 37) | clean (run 37) |
| power grid and cells of the ECO revisions | frozen | | the same wires and vias of the grid, and every cell of A, fillers included, in its place (run 37) | the same grid as A, and every cell of B in its place (run 37) |
| own timing against sign-off's | within about 20 ps, or each difference named | 108 class figures within 0.5 ps (run 37) | 274 new-endpoint figures within 0.5 ps (run 37) | new endpoints within 1 ps of their timing on sign-off's parasitics (run 37) |
| testbench, coverage, gate simulation | pass, 90% lines and branches | pass with the reset, code_state and code_state_phase runs, 99.9% of lines and 98.7% of branches (run 37) | pass with the saturate, reset, code_state and code_state_phase runs, 99.9% and 98.7% (run 37) | pass with the strobe filter, lock-loss, reset, code_state and code_state_phase runs, 99.9% and 98.9% (run 37) |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 15 of 20 (run 37) | 27 of 30 and 16 of 20, 102 set aside (run 37) | 27 of 30 and 16 of 20, 102 set aside (run 37) |
| testbench run time | about 40 s | 198 s (run 37, over) | 160 s (run 37, over) | 191 s (run 37, over) |

The SRAM-related figures, the IR drop and the power rest on the SRAMs'
typical view, scaled by the derates that the specification's timing section
derives from the kit's standard cells.

**Open items.** Release 1.5 is not declared: the present layouts have a
record run (run 37) but no `--release` run, so the faults planted only at a
release were not run on them. The `code_state` run reads `CODE_STATE` at
one code rate, so the fraction never varies in it, and it checks the order
of old and new counts, not the cycle at which the new count appears. The
`code_state_phase` run covers one case: a move of the symbol phase from 0
to 1 at the first symbol, with `persistence` 2, on a clean signal and a
channel that is not aligned. It does not read the handoff word, and a move
from 1 to 0, `persistence` 3 and the wrap of the symbol count from 499 to 0
were not run. `signoff/pending` lists no row of the
project's own. The
testbench's runs take longer than the 40 s that sign-off aims at, which
sign-off notes and does not fail. Sign-off's constraint check reads an early
check factor under 1 on the SRAMs as easing their hold checks, so sign-off's
SDCs keep the SRAMs' hold checks at the typical value, and only the layout's
SDC tightens them. `make power-report` splits the workload's power by unit,
SRAM and clock-gate domain on the project's own gate-level activity, and
refuses a missing or thin activity file. Its SAIF run of the workload takes
about 7 hours in the simulator, so it is not part of `make signoff`. Run 29
gives its tables for the layout of revision A in releases 1.2 and 1.3
(55.4 mW, 0.3% over sign-off's). It was not run on the present layouts. The
thinnest setup margin, +0.037 ns in revision C, is on a scan input timed in the functional
mode (`scan_in[7]`). The chain's first flop there is clocked before the mean
arrival at ss, and its port path needs a hold cell at ff, which the routing
stage makes a size-1 buffer where the estimated hold allows (run 37). The
cell area, 506,119 um2, is 103 um2 under the limit. Of the 2,330 um2 that it
grew in run 37, 90 um2 are the new spares, and the rest was not traced to
its causes, most likely the repair for the 4 ns bank-sum margin.

Run 25 traced the two gaps between the own timing and sign-off's to the
layout tool's reading of an output delay against its reference register
(scan outputs at +0.022 ns against +0.359 ns) and to its extractor, which
gives the wires about a tenth more capacitance (revision B's down flag at
+0.099 ns against +0.505 ns). The own timing now runs in OpenROAD on its own
extraction and agrees with sign-off within 0.5 ps on every class and new
endpoint. The ECO's own session and its repairs still use the layout tool's
extraction (`tools/README.rst`, section Own timing), so its figures read
low by up to 0.4 ns, on the safe side.

Revision C departs from the plan in three places (run 37). The strobe
filter is built in `module_4`, near the strobe register, instead of
`module_6`. Both channels' set logic stands in the `lock` group beside the
lock flops, whose next states come from `o21ai_0` gates, so the set
rebuilds each from its gate's inputs there. The change takes 23 gates and
buffers and 3 flops, against the plan's 10 to 20 gates. Each set net leaves
through a buffer of the `lock` group, and runs 638.6 um to `module_8` for
the downlink and 502.0 um to `module_7` for the load channel. The ECO's repairs with a spare delay cell and a spare diode were
tried on revision C's plan in a folder of their own (`make
eco-repair-trial-c`, run 26, and again on run 36's layout: one
of each, no DRC or antenna fault, equal to the RTL), but no layout of a
revision needed them, and that trial layout was not signed off. The spare check reads connectivity only. Sign-off leaves
mutants 0, 6, 18, 91, 96, 97 and 107 alive in every revision, and 102 in
revision A, which it set aside by its rule in B and C and replaced with
another (run 37). Runs 28 to 35 had 97 and 102 alive in revision C alone,
none of them in revision C's logic. Run 30 works them
through. None changes what a port or register shows. 97 and 102 survive in C
only when sign-off's proof is still undecided at its time limit. Run 31
traced that to the proof itself: on the same cone as in B (459 flops for
97), C's model needs 317 frames and 12.2 s of a 15 s limit against B's 86
frames and 1.4 s, so the verdict follows the host's speed. In run 33
sign-off set both aside in B and C without proof and drew others, and C
caught 17 of 20 control mutants. Nothing was changed for them. The reset run catches none of 18, 91 and 96, which drop a
reset.
The reset_during_access run (run 31) resets the core while a search reads and
writes its banks and while a message is loaded. Revision C's bench already
has the twelve runs that sign-off allows, so there it follows reset_core in
one run (`+test=reset_core +then=reset_during_access`). For the same reason
`code_state_phase` follows `messages` in every revision, and `code_state`
follows `registers` in B and C. Sign-off's bench may
not look inside the design, so the watch on the SRAMs' chip selects runs only
in `make reset-run`. The run does not reach the aligners' history SRAMs,
the search's software bin reads or a reset on a clock edge, and it was not
run on the netlists.

The power report on a thin activity file has no planted fault under
sign-off. The report reads the workload's SAIF, which takes about 7 hours in
the simulator and is not part of the build, so no clean copy passes for a
fault to turn into a failure. `make power-activity-check`, run at every
landing, shows the report refusing a thin file. Every other own check that a
`*-fails` target had seen fail is a `[[fault]]` entry of its revision (run
31).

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
| `make views` | hand-off views of the three revisions: GDS, LEF, Liberty per corner and mode, netlist, SPEF per corner, SDC per mode |
| `make model-check`, `make model-check-fails` | each revision's models against the flat netlist, every mode and corner, at both ends of the slew range and behind `buf_4` (`runs/34_model_check_table.rst`), and the check seen to fail on a hold arc made 5% optimistic |
| `make views-release` | the kept views (LEF, Liberty, SDC and the manifest) copied into `views/NAME/` |
| `make spef-check`, `make spef-check-fails` | each view SPEF against sign-off's extraction of the same layout, and the check seen to fail on a scaled net |
| `make signoff` | the three revisions with their own checks and views, then `signoff run` on `signoff/uplink_sync.toml`, `signoff/uplink_sync_eco.toml` and `signoff/uplink_sync_c.toml` |
| `make signoff-a`, `make signoff-b`, `make signoff-c` | one revision's sign-off |
| `make same-as-1.2`, `make same-as-1.2-fails` | revision A's and B's DEF and GDS and B's layout commands against release 1.2's hashes (`runs/release_1_2_layouts.sha256`), and the check seen to fail on a changed DEF, at commit c768fe7 or earlier |
| `make same-as-1.3`, `make same-as-1.3-fails` | the DEF and GDS of all three revisions and B's and C's layout commands against release 1.3's hashes (`runs/release_1_3_layouts.sha256`), and the check seen to fail on a changed DEF of revision C, at commit c768fe7 or earlier |
| `make power-report`, `make power-report-b` | one revision's power on the workload at the typical corner, by unit, SRAM and clock-gate domain (`power/power.tsv`) |
| `make test` | the checks of every landing (see below) |
| `make reset-check`, `make scan_shift`, `make equiv`, `make early`, `make macro-pin-check`, `make path-classes` | the project's own checks of revision A one by one |
| `make reset-check-b`, `make scan-shift-b`, `make equiv-b`, `make macro-pin-check-b`, `make grid-check` | those of revision B, and the comparison of the two power grids |
| `make spare-check`, `make spare-check-fails` | the spare cells of the routed base by group and kind, and the check seen to fail on a copy with one spare input floating |
| `make spares-picture` | revision A's layout with its spare cells marked by group |
| `make endpoint-slack-b`, `make endpoint-slack-c` | slack of a revision's new endpoints on sign-off's parasitics, setup at ss and hold at ff |
| `make eco-timing-b`, `make eco-timing-c`, `make eco-timing-fails` | the same endpoints on the project's own extraction, failing where one has no positive slack, and that check seen to fail |
| `make own-timing-table`, `make own-timing-check-fails` | the own timing of each timing class and of revision B's endpoints against sign-off's reports (run 25), and the comparison seen to fail |
| `make own-timing-reports` | links to A's and B's sign-off timing reports and extraction beside the own sessions, which revision C's planted doubled net is compared against (run 31) |
| `make reset-check-c`, `make scan-shift-c`, `make equiv-c`, `make macro-pin-check-c`, `make grid-check-c` | revision C's own checks |
| `make revision-c-bench`, `make revision-c-filter-fails`, `make revision-c-lock-lost-fails` | revision C's strobe filter and lock-loss runs, and each seen to fail on copies that lack part of the change |
| `make change-picture-c` | revision C's layout with its rerouted nets and the spares it took |
| `make eco-repair-trial-c` | revision C's plan with the hold and antenna repairs forced, in a folder of its own |
| `make integration-trial`, `make integration-trial-fails` | the block's LEF placed in a wrapper die with a supply ring joined to every strap end, every pin routed out on met1 to met4 and the wrapper timed on the Liberty models at ss and ff in both modes, from `build/NAME/views` (NAME `uplink_sync` unless given), and the trial seen to fail on a wrapper without one pin, on a pin off its track and on an abstract with one strap end obstructed (run 34) |
| `make revision-b-broken-flag` | the saturate run on revision B, which must pass, and on a copy whose load channel never sets its overflow flag, which must fail |
| `make reset-run`, `make reset-run-fails` | the core reset run on A, B and C with a watch on the SRAM models' port 0, and the run seen to fail on copies that add onto stale bank words or write the message store in reset |

`build/` holds every result, revision A under `build/uplink_sync`,
revision B under `build/uplink_sync_b` and revision C under
`build/uplink_sync_c`. Stages run again when the content of
their inputs changes. `make signoff` rebuilds everything from a clean
checkout.

The stamps of the layout stages hold the thread count, so a `THREADS` other
than the one the build was made with starts the layouts again. The grid,
spare, same-layout and own timing targets take `AS_BUILT=1`, which drops
their prerequisites and runs them on the built files as they stand. Sign-off's
planted faults use it in their copy of the build, where a file left out then
fails the check rather than starting a rebuild.

`make test` runs the model's self-test, checks that the test vectors match
their generator, runs the four-state reset check, runs `signoff run
signoff/uplink_sync.toml --only lock,design,bench,mutants` (testbench and
mutants on the RTL), applies revision B's patch and runs its testbench
(`signoff run signoff/uplink_sync_eco.toml --only lock,design,bench`), sees
the saturate run fail on a copy of revision B whose load channel never sets
its overflow flag, applies revision C's patch and runs its testbench
(`signoff run signoff/uplink_sync_c.toml --only lock,design,bench`), sees
the strobe filter and lock-loss runs fail on copies of revision C that lack
part of the change, runs the core reset run on the three revisions with the
SRAM watch and sees it fail on its two copies (`make reset-run`, `make
reset-run-fails`), sees the own endpoint table fail on a missed setup,
takes the flow through placement, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed DEF, holds
the placed design to the floorplan and scan targets
(`scripts/check_floorplan.py`), sees the power grid comparison fail on a
moved strap, and sees the power report refuse a missing activity file, one
that is not SAIF and one that covers too few pins (`make
power-activity-check`). The checks run in five groups side by side: the
flow, revision A's sign-off session, B's, C's, and the simulations, with A's
session on 10 cores and B's and C's on 2. It prints each check's verdict as
it ends, then the summary in the order above, and ends with a line `tests: N
passed, N failed`. A clean checkout took 946 s (run 34).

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

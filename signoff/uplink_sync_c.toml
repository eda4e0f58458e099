include = ["signoff/uplink_sync.limits.toml", "signoff/uplink_sync_common.toml"]
name = "uplink_sync_c"
design = "eco/design_c.json"
patience = 2

# Revision C: the strobe filter and lock_lost, made in wires and vias on revision B's routed layout
# and the base's general spares
[files]
synth = "build/uplink_sync_c/synth.v"
def = "build/uplink_sync_c/6_final.def"
gds = "build/uplink_sync_c/6_final.gds"

[frozen]
start = "build/uplink_sync_b/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# The change's own bound: the cells it adds and the placed cells it moves
[[goal]]
figure = "change_order_cells"
value = "cells_added + cells_moved"
max = 200

# Hand-off views, against the ones that make views has just built. The manifest holds the hashes
# of the netlist, the GDS and the SPEFs, which are not kept.
[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync.lef"
built = "build/uplink_sync_c/views/uplink_sync.lef"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_ss.lib"
built = "build/uplink_sync_c/views/uplink_sync_ss.lib"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_tt.lib"
built = "build/uplink_sync_c/views/uplink_sync_tt.lib"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_ff.lib"
built = "build/uplink_sync_c/views/uplink_sync_ff.lib"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_shift_ss.lib"
built = "build/uplink_sync_c/views/uplink_sync_shift_ss.lib"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_shift_tt.lib"
built = "build/uplink_sync_c/views/uplink_sync_shift_tt.lib"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_shift_ff.lib"
built = "build/uplink_sync_c/views/uplink_sync_shift_ff.lib"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_func.sdc"
built = "build/uplink_sync_c/views/uplink_sync_func.sdc"

[[rebuilt]]
committed = "views/uplink_sync_c/uplink_sync_shift.sdc"
built = "build/uplink_sync_c/views/uplink_sync_shift.sdc"

[[rebuilt]]
committed = "views/uplink_sync_c/manifest.sha256"
built = "build/uplink_sync_c/views/manifest.sha256"

# Faults of the kept hand-off views
[[fault]]
name = "views_edited_lef"
patch = "tests/faults/views_c_edited_lef.patch"
fails = "rebuilt"
release = true
needs = [
    "build/uplink_sync_c/views/uplink_sync.lef",
    "build/uplink_sync_c/views/uplink_sync_ss.lib",
    "build/uplink_sync_c/views/uplink_sync_tt.lib",
    "build/uplink_sync_c/views/uplink_sync_ff.lib",
    "build/uplink_sync_c/views/uplink_sync_shift_ss.lib",
    "build/uplink_sync_c/views/uplink_sync_shift_tt.lib",
    "build/uplink_sync_c/views/uplink_sync_shift_ff.lib",
    "build/uplink_sync_c/views/uplink_sync_func.sdc",
    "build/uplink_sync_c/views/uplink_sync_shift.sdc",
    "build/uplink_sync_c/views/manifest.sha256",
]

[[fault]]
name = "views_edited_manifest"
patch = "tests/faults/views_c_edited_manifest.patch"
fails = "rebuilt"
release = true
needs = [
    "build/uplink_sync_c/views/uplink_sync.lef",
    "build/uplink_sync_c/views/uplink_sync_ss.lib",
    "build/uplink_sync_c/views/uplink_sync_tt.lib",
    "build/uplink_sync_c/views/uplink_sync_ff.lib",
    "build/uplink_sync_c/views/uplink_sync_shift_ss.lib",
    "build/uplink_sync_c/views/uplink_sync_shift_tt.lib",
    "build/uplink_sync_c/views/uplink_sync_shift_ff.lib",
    "build/uplink_sync_c/views/uplink_sync_func.sdc",
    "build/uplink_sync_c/views/uplink_sync_shift.sdc",
    "build/uplink_sync_c/views/manifest.sha256",
]

# Model comparison
# The build step makes one hold arc of the built slow model 5% optimistic, and the comparison of that
# model with the flat netlist must then name it.
[[fault]]
name = "model_hold_arc_optimistic"
build = "python3 tests/cases/scale_model_arc.py --pin handoff_strobe --timing-type hold_rising --table rise_constraint --factor 0.95 build/uplink_sync_c/views/uplink_sync_ss.lib build/uplink_sync_c/views/uplink_sync_ss.lib"
command = "python3 scripts/model_check.py compare --views build/uplink_sync_c/views --mode func --corner ss --name uplink_sync_c --sdc constraints/uplink_sync_func.sdc --differences scripts/model_differences.tsv --work build/uplink_sync_c/model_check_fault"
says = "FAIL buf_4 hold handoff_strobe rise clk^: model"
needs = ["build/uplink_sync_c/views/uplink_sync.v", "build/uplink_sync_c/views/uplink_sync_ss.spef", "build/uplink_sync_c/views/uplink_sync_ss.lib"]

# Own checks under planted faults
# The failing copies are patches against the patched sources under build/, so each is applied there
# with -p0. The lock_lost run also drives the strobe filter's steps in its ready window. The others
# damage a built file in sign-off's copy of the build and run the check with AS_BUILT=1, so that
# make remakes nothing there.
[[fault]]
name = "no_strobe_filter"
build = "patch -p0 --batch --no-backup-if-mismatch -d build/uplink_sync_c/src < tests/cases/no_strobe_filter.patch"
fails = "bench:run/test=lock_lost"

[[fault]]
name = "no_lock_lost"
build = "patch -p0 --batch --no-backup-if-mismatch -d build/uplink_sync_c/src < tests/cases/no_lock_lost.patch"
fails = "bench:run/test=lock_lost"

[[fault]]
name = "lock_lost_without_locked"
build = "patch -p0 --batch --no-backup-if-mismatch -d build/uplink_sync_c/src < tests/cases/lock_lost_without_locked.patch"
fails = "bench:run/test=lock_lost"

[[fault]]
name = "lock_lost_clear_wins"
build = "patch -p0 --batch --no-backup-if-mismatch -d build/uplink_sync_c/src < tests/cases/lock_lost_clear_wins.patch"
fails = "bench:run/test=lock_lost"

[[fault]]
name = "lock_lost_on_every_fall"
build = "patch -p0 --batch --no-backup-if-mismatch -d build/uplink_sync_c/src < tests/cases/lock_lost_on_every_fall.patch"
fails = "bench:run/test=lock_lost"

[[fault]]
name = "lock_lost_down_clear_stuck"
build = "patch -p0 --batch --no-backup-if-mismatch -d build/uplink_sync_c/src < tests/cases/lock_lost_down_clear_stuck.patch"
fails = "bench:run/test=lock_lost"

[[fault]]
name = "moved_strap_c"
build = "python3 tests/cases/moved_strap.py build/uplink_sync_c/6_final.def build/uplink_sync_c/moved.def && mv build/uplink_sync_c/moved.def build/uplink_sync_c/6_final.def"
command = "make grid-check-c AS_BUILT=1 THREADS=2"
says = "only in B: ROUTED met5"
needs = ["build/uplink_sync/6_final.def", "build/uplink_sync_c/6_final.def"]
release = true

# Revision B's endpoints timed again on the own extraction with one net's capacitance doubled. The
# comparison reads revision A's class sessions and the links to A's and B's sign-off reports.
[[fault]]
name = "scaled_spef_net"
build = "python3 tests/cases/scale_spef_net.py --net saturate_down_odd_carry_spread --factor 2 build/uplink_sync_b/parasitics/slow.spef build/uplink_sync_b/parasitics/scaled.spef && mv build/uplink_sync_b/parasitics/scaled.spef build/uplink_sync_b/parasitics/slow.spef && rm build/uplink_sync_b/own_timing/slow.tsv && make build/uplink_sync_b/own_timing/slow.tsv AS_BUILT=1 THREADS=2"
command = "make own-timing-table AS_BUILT=1 THREADS=2 SIGNOFF_A=build/uplink_sync_b/own_timing/signoff/uplink_sync SIGNOFF_B=build/uplink_sync_b/own_timing/signoff/uplink_sync_eco OWN_TIMING_TABLE=build/uplink_sync_b/own_timing/table.rst"
says = "FAIL spare_between_down_sdfrtp_1_0/D: own "
needs = ["build/uplink_sync_b/6_final.def", "build/uplink_sync/parasitics/slow.spef",
    "build/uplink_sync/parasitics/fast.spef", "build/uplink_sync_b/parasitics/slow.spef",
    "build/uplink_sync_b/parasitics/fast.spef",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync/parasitics/ss_100C_1v60.spef",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync/parasitics/ff_n40C_1v95.spef",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync/timing/func/ss_100C_1v60/sta.tsv",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync/timing/func/ff_n40C_1v95/sta.tsv",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync/timing/shift/ss_100C_1v60/sta.tsv",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync/timing/shift/ff_n40C_1v95/sta.tsv",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync_eco/parasitics/ss_100C_1v60.spef",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync_eco/parasitics/ff_n40C_1v95.spef",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync_eco/timing/func/ss_100C_1v60/sta.tsv",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync_eco/timing/func/ff_n40C_1v95/sta.tsv",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync_eco/timing/shift/ss_100C_1v60/sta.tsv",
    "build/uplink_sync_b/own_timing/signoff/uplink_sync_eco/timing/shift/ff_n40C_1v95/sta.tsv"]
release = true

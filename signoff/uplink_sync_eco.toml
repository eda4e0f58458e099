include = ["signoff/uplink_sync.limits.toml", "signoff/uplink_sync_common.toml"]
name = "uplink_sync_eco"
design = "eco/design.json"
patience = 2

# Revision B: the change order, made in wires and vias on revision A's routed base and its spares
[files]
synth = "build/uplink_sync_b/synth.v"
def = "build/uplink_sync_b/6_final.def"
gds = "build/uplink_sync_b/6_final.gds"

[frozen]
start = "build/uplink_sync/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# The change order's own bound: the cells it adds and the placed cells it moves
[[goal]]
figure = "change_order_cells"
value = "cells_added + cells_moved"
max = 200

# Hand-off views, against the ones that make views has just built. The manifest holds the hashes
# of the netlist, the GDS and the SPEFs, which are not kept.
[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync.lef"
built = "build/uplink_sync_b/views/uplink_sync.lef"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_ss.lib"
built = "build/uplink_sync_b/views/uplink_sync_ss.lib"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_tt.lib"
built = "build/uplink_sync_b/views/uplink_sync_tt.lib"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_ff.lib"
built = "build/uplink_sync_b/views/uplink_sync_ff.lib"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_shift_ss.lib"
built = "build/uplink_sync_b/views/uplink_sync_shift_ss.lib"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_shift_tt.lib"
built = "build/uplink_sync_b/views/uplink_sync_shift_tt.lib"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_shift_ff.lib"
built = "build/uplink_sync_b/views/uplink_sync_shift_ff.lib"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_func.sdc"
built = "build/uplink_sync_b/views/uplink_sync_func.sdc"

[[rebuilt]]
committed = "views/uplink_sync_b/uplink_sync_shift.sdc"
built = "build/uplink_sync_b/views/uplink_sync_shift.sdc"

[[rebuilt]]
committed = "views/uplink_sync_b/manifest.sha256"
built = "build/uplink_sync_b/views/manifest.sha256"

# Faults of the kept hand-off views
[[fault]]
name = "views_edited_lef"
patch = "tests/faults/views_b_edited_lef.patch"
fails = "rebuilt"
release = true
needs = [
    "build/uplink_sync_b/views/uplink_sync.lef",
    "build/uplink_sync_b/views/uplink_sync_ss.lib",
    "build/uplink_sync_b/views/uplink_sync_tt.lib",
    "build/uplink_sync_b/views/uplink_sync_ff.lib",
    "build/uplink_sync_b/views/uplink_sync_shift_ss.lib",
    "build/uplink_sync_b/views/uplink_sync_shift_tt.lib",
    "build/uplink_sync_b/views/uplink_sync_shift_ff.lib",
    "build/uplink_sync_b/views/uplink_sync_func.sdc",
    "build/uplink_sync_b/views/uplink_sync_shift.sdc",
    "build/uplink_sync_b/views/manifest.sha256",
]

[[fault]]
name = "views_edited_manifest"
patch = "tests/faults/views_b_edited_manifest.patch"
fails = "rebuilt"
release = true
needs = [
    "build/uplink_sync_b/views/uplink_sync.lef",
    "build/uplink_sync_b/views/uplink_sync_ss.lib",
    "build/uplink_sync_b/views/uplink_sync_tt.lib",
    "build/uplink_sync_b/views/uplink_sync_ff.lib",
    "build/uplink_sync_b/views/uplink_sync_shift_ss.lib",
    "build/uplink_sync_b/views/uplink_sync_shift_tt.lib",
    "build/uplink_sync_b/views/uplink_sync_shift_ff.lib",
    "build/uplink_sync_b/views/uplink_sync_func.sdc",
    "build/uplink_sync_b/views/uplink_sync_shift.sdc",
    "build/uplink_sync_b/views/manifest.sha256",
]

# Model comparison
# The build step makes one hold arc of the built slow model 5% optimistic, and the comparison of that
# model with the flat netlist must then name it.
[[fault]]
name = "model_hold_arc_optimistic"
build = "python3 tests/cases/scale_model_arc.py --pin handoff_strobe --timing-type hold_rising --table rise_constraint --factor 0.95 build/uplink_sync_b/views/uplink_sync_ss.lib build/uplink_sync_b/views/uplink_sync_ss.lib"
command = "python3 scripts/model_check.py compare --views build/uplink_sync_b/views --mode func --corner ss --name uplink_sync_b --sdc constraints/uplink_sync_func.sdc --differences scripts/model_differences.tsv --work build/uplink_sync_b/model_check_fault"
says = "FAIL buf_4 hold handoff_strobe rise clk^: model"
needs = ["build/uplink_sync_b/views/uplink_sync.v", "build/uplink_sync_b/views/uplink_sync_ss.spef", "build/uplink_sync_b/views/uplink_sync_ss.lib"]

# Own checks under planted faults
# The failing copy is a patch against the patched sources under build/, so it is applied there with
# -p0. The others damage a built file in sign-off's copy of the build and run the check with
# AS_BUILT=1 or its script, so that make remakes nothing there.
[[fault]]
name = "broken_load_flag"
build = "patch -p0 --batch --no-backup-if-mismatch -d build/uplink_sync_b/src < tests/cases/broken_load_flag.patch"
fails = "bench:run/test=saturate"

[[fault]]
name = "moved_strap_b"
build = "python3 tests/cases/moved_strap.py build/uplink_sync_b/6_final.def build/uplink_sync_b/moved.def && mv build/uplink_sync_b/moved.def build/uplink_sync_b/6_final.def"
command = "make grid-check AS_BUILT=1 THREADS=2"
says = "only in B: ROUTED met5"
needs = ["build/uplink_sync/6_final.def", "build/uplink_sync_b/6_final.def"]
release = true

[[fault]]
name = "endpoint_setup_missed"
build = "cp tests/cases/endpoints_setup_missed.tsv build/uplink_sync_b/timing/slow.tsv && cp tests/cases/endpoints_hold_met.tsv build/uplink_sync_b/timing/fast.tsv"
command = "python3 scripts/endpoint_table.py --setup build/uplink_sync_b/timing/slow.tsv --hold build/uplink_sync_b/timing/fast.tsv --positive --out build/uplink_sync_b/timing/endpoints.rpt"
says = "FAIL u_search_down.u_update_even.sum_q[1]$_DFF_P_/D: setup slack -0.012 ns"
release = true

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

[[fault]]
name = "changed_def_1_2"
build = "sed -i '0,/^DESIGN uplink_sync ;/s//DESIGN uplink_synd ;/' build/uplink_sync_b/6_final.def"
command = "make same-as-1.2 AS_BUILT=1 THREADS=2"
says = "FAIL uplink_sync_b/6_final.def"
needs = ["build/uplink_sync/6_final.def", "build/uplink_sync/6_final.gds", "build/uplink_sync_b/6_final.def",
    "build/uplink_sync_b/6_final.gds"]
release = true

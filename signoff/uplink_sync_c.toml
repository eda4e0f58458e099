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
    "build/uplink_sync_c/views/uplink_sync_func.sdc",
    "build/uplink_sync_c/views/uplink_sync_shift.sdc",
    "build/uplink_sync_c/views/manifest.sha256",
]

# Model comparison
# The build step slows one arc of the built slow model by 5%, and the comparison of that model with the
# flat netlist must then name it.
[[fault]]
name = "model_arc_scaled"
build = "python3 tests/cases/scale_model_arc.py --pin handoff_valid --timing-type rising_edge --table cell_rise --factor 1.05 build/uplink_sync_c/views/uplink_sync_ss.lib build/uplink_sync_c/views/uplink_sync_ss.lib"
command = "python3 scripts/model_check.py compare --views build/uplink_sync_c/views --corner ss --name uplink_sync_c --sdc constraints/uplink_sync_func.sdc --differences scripts/model_differences.tsv --work build/uplink_sync_c/model_check_fault"
says = "FAIL output_max handoff_valid rise clk^: model"
needs = ["build/uplink_sync_c/views/uplink_sync.v", "build/uplink_sync_c/views/uplink_sync_ss.spef", "build/uplink_sync_c/views/uplink_sync_ss.lib"]
release = true

include = ["signoff/uplink_sync.limits.toml", "signoff/uplink_sync_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/uplink_sync/synth.v"
def = "build/uplink_sync/6_final.def"
gds = "build/uplink_sync/6_final.gds"

# Hand-off views, against the ones that make views has just built. The manifest holds the hashes
# of the netlist, the GDS and the SPEFs, which are not kept.
[[rebuilt]]
committed = "views/uplink_sync/uplink_sync.lef"
built = "build/uplink_sync/views/uplink_sync.lef"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_ss.lib"
built = "build/uplink_sync/views/uplink_sync_ss.lib"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_tt.lib"
built = "build/uplink_sync/views/uplink_sync_tt.lib"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_ff.lib"
built = "build/uplink_sync/views/uplink_sync_ff.lib"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_shift_ss.lib"
built = "build/uplink_sync/views/uplink_sync_shift_ss.lib"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_shift_tt.lib"
built = "build/uplink_sync/views/uplink_sync_shift_tt.lib"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_shift_ff.lib"
built = "build/uplink_sync/views/uplink_sync_shift_ff.lib"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_func.sdc"
built = "build/uplink_sync/views/uplink_sync_func.sdc"

[[rebuilt]]
committed = "views/uplink_sync/uplink_sync_shift.sdc"
built = "build/uplink_sync/views/uplink_sync_shift.sdc"

[[rebuilt]]
committed = "views/uplink_sync/manifest.sha256"
built = "build/uplink_sync/views/manifest.sha256"

# Faults of the kept hand-off views
[[fault]]
name = "views_edited_lef"
patch = "tests/faults/views_a_edited_lef.patch"
fails = "rebuilt"
release = true
needs = [
    "build/uplink_sync/views/uplink_sync.lef",
    "build/uplink_sync/views/uplink_sync_ss.lib",
    "build/uplink_sync/views/uplink_sync_tt.lib",
    "build/uplink_sync/views/uplink_sync_ff.lib",
    "build/uplink_sync/views/uplink_sync_shift_ss.lib",
    "build/uplink_sync/views/uplink_sync_shift_tt.lib",
    "build/uplink_sync/views/uplink_sync_shift_ff.lib",
    "build/uplink_sync/views/uplink_sync_func.sdc",
    "build/uplink_sync/views/uplink_sync_shift.sdc",
    "build/uplink_sync/views/manifest.sha256",
]

[[fault]]
name = "views_edited_manifest"
patch = "tests/faults/views_a_edited_manifest.patch"
fails = "rebuilt"
release = true
needs = [
    "build/uplink_sync/views/uplink_sync.lef",
    "build/uplink_sync/views/uplink_sync_ss.lib",
    "build/uplink_sync/views/uplink_sync_tt.lib",
    "build/uplink_sync/views/uplink_sync_ff.lib",
    "build/uplink_sync/views/uplink_sync_shift_ss.lib",
    "build/uplink_sync/views/uplink_sync_shift_tt.lib",
    "build/uplink_sync/views/uplink_sync_shift_ff.lib",
    "build/uplink_sync/views/uplink_sync_func.sdc",
    "build/uplink_sync/views/uplink_sync_shift.sdc",
    "build/uplink_sync/views/manifest.sha256",
]

# Model comparison
# The build step makes one hold arc of the built slow model 5% optimistic, and the comparison of that
# model with the flat netlist must then name it.
[[fault]]
name = "model_hold_arc_optimistic"
build = "python3 tests/cases/scale_model_arc.py --pin handoff_strobe --timing-type hold_rising --table rise_constraint --factor 0.95 build/uplink_sync/views/uplink_sync_ss.lib build/uplink_sync/views/uplink_sync_ss.lib"
command = "python3 scripts/model_check.py compare --views build/uplink_sync/views --mode func --corner ss --name uplink_sync --sdc constraints/uplink_sync_func.sdc --differences scripts/model_differences.tsv --work build/uplink_sync/model_check_fault"
says = "FAIL buf_4 hold handoff_strobe rise clk^: model"
needs = ["build/uplink_sync/views/uplink_sync.v", "build/uplink_sync/views/uplink_sync_ss.spef", "build/uplink_sync/views/uplink_sync_ss.lib"]

# Own checks under planted faults
# Each damages a built file in sign-off's copy of the build and runs the check with AS_BUILT=1, so
# that make remakes nothing there.
[[fault]]
name = "floating_spare_input"
build = "make float-spare-input FLOAT_SPARE_DB=build/uplink_sync/6_final.odb THREADS=2"
command = "make spare-check AS_BUILT=1 THREADS=2"
says = "FAIL spare_module_0_nand2_1_0/B: input floating"
needs = ["build/uplink_sync/6_final.odb"]
release = true

# Core reset during bank accesses
[[fault]]
patch = "tests/faults/reset_keeps_adding.patch"
fails = "bench:run/test=reset_during_access"

# CODE_STATE read around the carry that starts a symbol
[[fault]]
patch = "tests/faults/code_state_raw_index.patch"
fails = "bench:run/test=code_state"

# CODE_STATE read around an epoch that moves the symbol phase and ends a symbol
[[fault]]
patch = "tests/faults/code_state_pending_end.patch"
fails = "bench:run/test=messages,then=code_state_phase"

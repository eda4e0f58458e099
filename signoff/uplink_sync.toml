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
    "build/uplink_sync/views/uplink_sync_func.sdc",
    "build/uplink_sync/views/uplink_sync_shift.sdc",
    "build/uplink_sync/views/manifest.sha256",
]

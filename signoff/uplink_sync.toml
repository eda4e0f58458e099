include = ["signoff/uplink_sync.limits.toml", "signoff/uplink_sync_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/uplink_sync/synth.v"
def = "build/uplink_sync/6_final.def"
gds = "build/uplink_sync/6_final.gds"

# Core reset during bank accesses
[[fault]]
patch = "tests/faults/reset_keeps_adding.patch"
fails = "bench:run/test=reset_during_access"

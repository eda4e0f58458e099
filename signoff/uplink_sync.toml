include = ["signoff/uplink_sync.limits.toml", "signoff/uplink_sync_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/uplink_sync/synth.v"
def = "build/uplink_sync/6_final.def"
gds = "build/uplink_sync/6_final.gds"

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

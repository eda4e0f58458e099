include = ["signoff/uplink_sync.limits.toml", "signoff/uplink_sync_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/uplink_sync/synth.v"
def = "build/uplink_sync/6_final.def"
gds = "build/uplink_sync/6_final.gds"

# Model comparison
# The build step slows one arc of the built slow model by 5%, and the comparison of that model with the
# flat netlist must then name it.
[[fault]]
name = "model_arc_scaled"
build = "python3 tests/cases/scale_model_arc.py --pin handoff_valid --timing-type rising_edge --table cell_rise --factor 1.05 build/uplink_sync/views/uplink_sync_ss.lib build/uplink_sync/views/uplink_sync_ss.lib"
command = "python3 scripts/model_check.py compare --views build/uplink_sync/views --corner ss --name uplink_sync --sdc constraints/uplink_sync_func.sdc --differences scripts/model_differences.tsv --work build/uplink_sync/model_check_fault"
says = "FAIL output_max handoff_valid rise clk^: model"
needs = ["build/uplink_sync/views/uplink_sync.v", "build/uplink_sync/views/uplink_sync_ss.spef", "build/uplink_sync/views/uplink_sync_ss.lib"]
release = true

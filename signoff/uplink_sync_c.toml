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

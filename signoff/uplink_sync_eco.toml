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

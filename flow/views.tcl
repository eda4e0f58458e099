# Abstract of the routed block

source $::env(FLOW_DIR)/load.tcl
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

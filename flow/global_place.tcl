# Global placement and scan stitching

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Under what the cells need, so the placer spreads them to its own floor
set density 0.56

source $::env(FLOW_DIR)/groups.tcl

# First pass, for the chain order
global_placement -density $density
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Stitched netlist
global_placement -incremental -timing_driven -density $density -overflow 0.05
estimate_parasitics -placement
repair_design
global_connect

report_design_area
report_worst_slack -max
write_db $out/3_global.odb

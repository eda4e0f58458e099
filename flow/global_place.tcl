# Global placement and scan stitching

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Just above the cells' mean share of the rows (53%), so the placer spreads them as evenly as it
# can, and the repairs after placement still leave most 60 um bins under 60%
set density 0.53

source $::env(FLOW_DIR)/groups.tcl

# First pass, for the spares' places and the chain order
global_placement -density $density
file mkdir $out/reports
source $::env(FLOW_DIR)/spares.tcl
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

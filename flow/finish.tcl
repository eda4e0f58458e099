# Fillers, metal fill and the final database, DEF and netlist

source $::env(FLOW_DIR)/load.tcl
set reports $out/reports

# Placement regions
# The regions only steered placement. Repair buffers that joined a group can sit just outside its
# region after legalization, which check_placement reports, so the final database keeps the
# placement and drops the regions.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Filler cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose -report_file_name $reports/final_placement.rpt

# Metal fill
density_fill -rules $::env(PLATFORM_DIR)/fill.json

# Supplies
global_connect
check_power_grid -net VDD -error_file $reports/final_grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/final_grid_vss.rpt

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/6_final.v

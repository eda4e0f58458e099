# Hand-off views of one corner, the SDC of one mode, or the abstract of the block

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set views $::env(VIEWS)

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/$::env(DESIGN)_$corner.spef
    read_spef $views/$::env(DESIGN)_$corner.spef
    write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
} elseif {[info exists ::env(VIEW_MODE)]} {
    write_sdc $views/$::env(DESIGN)_$::env(VIEW_MODE).sdc
} else {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

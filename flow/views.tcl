# Hand-off views of one corner, or the abstract and SDC of the block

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
} else {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
    write_sdc $views/$::env(DESIGN).sdc
}

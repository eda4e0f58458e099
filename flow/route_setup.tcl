# Corners, SRAM antenna areas and routing layers of every routing session

# Corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
# conb_1 and and2_0 break npc.2 where they abut some cells, so each keeps a free site on both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set reports $out/reports

proc report_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach check {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        }
        puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner {*}$figures]
    }
}

# SRAM antenna gate area
# The kit's SRAM LEFs give no gate area, so the antenna check would never protect their inputs. The
# values come from the run-time LEF copies that sign-off also reads.
foreach lef $::env(SRAM_ANTENNA_LEFS) {
    set master ""
    set pin ""
    set added 0
    foreach line [split [read [open $lef]] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { set master [$db findMaster $name] }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin [$master findMTerm $name] }
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && ![$pin hasDefaultAntennaModel]} {
            [$pin createDefaultAntennaModel] addGateAreaEntry $area
            incr added
        }
    }
    puts "route: [$master getName] has antenna gate area on $added inputs"
}

# Layers
# Signals stay on met1 to met4, under the met5 supply straps. The reduced capacity on met1 and met2
# keeps room for pin access in the dense channel.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Global route, repair on the routes, antennas and detailed route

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

# Global route
# No congestion is allowed, so the router stops where it finds no free track. The report maps the
# gcells that exceed the reduced capacities above.
global_route -guide_file $out/route.guide \
    -congestion_report_file $reports/congestion.rpt \
    -congestion_iterations 100

# Repair on the global routes
estimate_parasitics -global_routing
report_slack global
global_route -start_incremental
# Setup lost up to 0.15 ns from these estimates to the extracted routes, so that much is kept in hand.
repair_design -max_wire_length 500
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack repaired

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement

# Detailed route
# The installed router's own routability check, where the make include names one, stops the stage
# before detailed routing on a layout that would overflow.
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -verbose 1

# Antennas on the detailed routes
# Some met3 runs come out far longer than their global routes, and one net ended exactly at the
# side-area limit of 400, which sign-off reads as a break. The routed nets are repaired again
# with the same margin, and the router then mends only the nets that got a diode.
set diodes_before [llength [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__diode_2" *]]
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
set diodes_added [expr {[llength [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__diode_2" *]] - $diodes_before}]
puts "route: $diodes_added diodes added on the detailed routes"
if {$diodes_added} {
    check_placement
    detailed_route -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer met1 \
        -top_routing_layer met4 \
        -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
set drc_markers [regexp -all -line {^violation type} [read [open $reports/route_drc.rpt]]]
puts "route: $drc_markers DRC markers, $antenna_nets nets with antenna violations"

write_db $out/6_route.odb

# Timing on extracted wires
# Extraction drops the router's patches, so it runs after the database has been written.
foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/6_route_$corner.spef
}
read_spef -corner slow $out/6_route_slow.spef
read_spef -corner fast $out/6_route_fast.spef
report_slack routed
report_clock_skew > $reports/route_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

if {$drc_markers || $antenna_nets} {
    error "route: the routed layout is not clean ($reports/route_drc.rpt, $reports/route_antenna.rpt)"
}

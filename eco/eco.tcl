# Change order on revision A's routed database

source $::env(FLOW_DIR)/route_setup.tcl

# The change order spends the layout constraints' bank-sum reserve.
unset_path_exceptions -to [get_pins {*u_update_*sum_q*/D}]

# Fill out of the way
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
remove_fillers

# Placed cells stay where they are
set original {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend original $inst
    }
}
global_route -start_incremental

# Netlist edit
set touched {}
set endpoints {}
set added {}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_cell {name master x y pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set row_y [expr {round($y * $::dbu)}]
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $row_y} { $inst setOrient [$row getOrient]; break }
    }
    $inst setLocation [expr {round($x * $::dbu)}] $row_y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [$::block findNet $net]
    }
    lappend ::added $inst
}
proc eco_move_pin {name pin net} {
    set iterm [[$::block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$::block findNet $net]
}
proc eco_touched {name} {
    lappend ::touched [$::block findNet $name]
}
proc eco_endpoint {name pin} {
    lappend ::endpoints "[[$::block findInst $name] getName]/$pin"
}
source $::env(ECO_PLAN)
global_connect
puts "eco: [llength $added] cells added, [llength $touched] nets touched"

# Legal places for the new cells only
detailed_placement
foreach inst $original {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $added {
    if {[$inst getPlacementStatus] ne "PLACED"} { incr moved }
}
check_placement

# Changed nets
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_slack eco_global

# Hold at the new endpoints only
# A repair with the flow's margin would also buffer old endpoints, so each new endpoint that
# misses hold at the fast corner gets a named delay cell, and nothing else changes.
set hold_cells 0
foreach endpoint $endpoints {
    set sta_pin [get_pins $endpoint]
    set slack [get_property $sta_pin slack_min]
    if {$slack >= 0} continue
    set iterm [[$block findInst [file dirname $endpoint]] findITerm [file tail $endpoint]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $sta_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold -net_name eco_hold
    incr hold_cells
}
if {$hold_cells} {
    foreach inst $original { $inst setPlacementStatus LOCKED }
    global_route -start_incremental
    detailed_placement
    foreach inst $original { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "eco: $hold_cells delay cells at new endpoints"

# Heavily loaded changed nets
# A sum or flag net that the change order taps can end near the slew and capacitance limits of
# its driver. Where the driver's edge exceeds 1.2 ns at the slow corner, the new cells on the net
# move behind a buffer of their own.
set relieved 0
foreach net $touched {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[get_property $driver_pin slew_max] <= 1.2} continue
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $added [$iterm getInst]] < 0} continue
        lappend new_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $new_loads]} continue
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $new_loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_load_relief -net_name eco_load_relief
    incr relieved
}
if {$relieved} {
    foreach inst $original { $inst setPlacementStatus LOCKED }
    global_route -start_incremental
    detailed_placement
    foreach inst $original { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "eco: $relieved changed nets relieved of their new loads"

# SRAM data drivers
# The saturation logic adds loads to the bank sum nets, and a slow edge at the size-8 driver of a
# din0 pin carries through to the pin, which has 0.1 ns. The drivers whose input edge is slowest,
# over 0.7 ns at the slow corner, get a buffer beside them that takes the sum net's load off the
# driver, at most 12 of them so that the change order stays within its cell budget.
set slow_drivers {}
foreach inst [$block getInsts] {
    if {![string match sram_input_driver* [$inst getName]]} continue
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew > 0.7} { lappend slow_drivers [list $slew $inst] }
}
set isolated 0
foreach entry [lrange [lsort -real -decreasing -index 0 $slow_drivers] 0 11] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    unset_dont_touch [get_cells [$inst getName]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [$inst getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_sram_isolation -net_name eco_sram_isolation
    set_dont_touch [get_cells [$inst getName]]
    incr isolated
}
if {$isolated} {
    foreach inst $original { $inst setPlacementStatus LOCKED }
    global_route -start_incremental
    detailed_placement
    foreach inst $original { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "eco: $isolated SRAM data drivers given a buffer of their own, of [llength $slow_drivers] over 0.7 ns"

# Antennas and detailed route
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set diodes_before [llength [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__diode_2" *]]
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set diodes_added [expr {[llength [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__diode_2" *]] - $diodes_before}]
    puts "eco: antenna round $round added $diodes_added diodes"
    if {!$diodes_added} break
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer met1 \
        -top_routing_layer met4 \
        -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
set drc_markers [regexp -all -line {^violation type} [read [open $reports/eco_drc.rpt]]]
puts "eco: $drc_markers DRC markers, $antenna_nets nets with antenna violations, $moved new cells moved by legalization"

# Fillers, fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose -report_file_name $reports/final_placement.rpt
density_fill -rules $::env(PLATFORM_DIR)/fill.json
global_connect
check_power_grid -net VDD -error_file $reports/final_grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/final_grid_vss.rpt

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/6_final.v

# Timing on extracted wires
foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/6_route_$corner.spef
}
read_spef -corner slow $out/6_route_slow.spef
read_spef -corner fast $out/6_route_fast.spef
report_slack eco_routed
set report [open $reports/eco_endpoints.rpt w]
foreach endpoint $endpoints {
    set sta_pin [get_pins $endpoint]
    puts $report [format "%-70s setup %8.3f hold %8.3f" [get_full_name $sta_pin] \
        [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

if {$drc_markers || $antenna_nets} {
    error "eco: the routed layout is not clean ($reports/eco_drc.rpt, $reports/eco_antenna.rpt)"
}

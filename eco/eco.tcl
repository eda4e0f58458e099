# Change order on revision A's routed database

source $::env(FLOW_DIR)/route_setup.tcl

# The change order spends the layout constraints' bank-sum reserve.
unset_path_exceptions -to [get_pins {*u_update_*sum_q*/D}]

# Fill out of the way
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
remove_fillers
set start_cells [llength [$block getInsts]]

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

# Cells inserted after the first placement: legal places for them alone, and their nets rerouted
proc place_new_cells {} {
    foreach inst $::original { $inst setPlacementStatus LOCKED }
    global_route -start_incremental
    detailed_placement
    foreach inst $::original { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc route_detail {} {
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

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
if {$hold_cells} { place_new_cells }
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
if {$relieved} { place_new_cells }
puts "eco: $relieved changed nets relieved of their new loads"

# SRAM data drivers
# The saturation logic adds loads to the bank sum nets, and a slow edge at the size-8 driver of a
# din0 pin carries through to the pin, which has 0.1 ns. A driver whose pin reads 0.095 ns or more
# at the slow corner on the global-route estimate gets a buffer beside it that takes the sum net's
# load off the driver. Without these buffers the estimate put two pins over 0.1 ns and the routed
# wires one (0.1001 ns), so the 5% below the limit stands for the estimate's error.
set isolation_slew 0.095
set slow_drivers {}
foreach inst [$block getInsts] {
    if {![string match sram_input_driver* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set pin_slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$pin_slew >= $isolation_slew} { lappend slow_drivers $inst }
    }
}
foreach inst $slow_drivers {
    lassign [$inst getLocation] x y
    unset_dont_touch [get_cells [$inst getName]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [$inst getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_sram_isolation -net_name eco_sram_isolation
    set_dont_touch [get_cells [$inst getName]]
}
if {[llength $slow_drivers]} { place_new_cells }
puts "eco: [llength $slow_drivers] SRAM data drivers given a buffer of their own, their pins at $isolation_slew ns or more"

# Antennas and detailed route
# Repair waits for the detailed wires: on the global routes it also reads revision A's untouched,
# routed nets, and gave eight of them a diode or a gate they do not need.
check_placement
route_detail
# The repair may add gates as well as diodes, so a round counts every new cell.
for {set round 1} {$round <= 3} {incr round} {
    set cells_before [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set antenna_cells [expr {[llength [$block getInsts]] - $cells_before}]
    puts "eco: antenna round $round added $antenna_cells cells"
    if {!$antenna_cells} break
    check_placement
    route_detail
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
set drc_markers [regexp -all -line {^violation type} [read [open $reports/eco_drc.rpt]]]
puts "eco: $drc_markers DRC markers, $antenna_nets nets with antenna violations, $moved new cells moved by legalization"
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells added in all"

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

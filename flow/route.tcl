# Global route, repair on the routes, antennas and detailed route

source $::env(FLOW_DIR)/route_setup.tcl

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
repair_timing -hold -hold_margin -0.001

# Hold buffers on the scan inputs
# A chain's first flop can sit on a leaf that is early against the mean arrival at ss and late at
# ff, so the hold buffers on its scan input take the setup side to zero. Buffers come off such a
# path, those that cost most at ss for their delay at ff first, while it keeps 0.1 ns of hold.
# The wire repeaters on these paths become size 8, since a size-2 repeater took 0.53 ns over its
# stretch of the channel.
set trimmed {}
set kept_hold {}
set resized 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set chain {}
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
    }
    if {[llength $loads] != 1} continue
    set endpoint [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]]
    set setup_short [expr {0.25 - [get_property $endpoint slack_max]}]
    set hold_room [expr {[get_property $endpoint slack_min] - 0.1}]
    set costs {}
    foreach inst $chain {
        if {[regexp {__buf_[124]$} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
            $inst swapMaster [$db findMaster sky130_fd_sc_hd__buf_8]
            incr resized
            continue
        }
        if {![string match hold* [$inst getName]]} continue
        set input [get_pins [$inst getName]/A]
        set output [get_pins [$inst getName]/X]
        set slow [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set fast [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        lappend costs [list [expr {$slow / max($fast, 0.001)}] $slow $fast [$inst getName]]
    }
    foreach cost [lsort -real -decreasing -index 0 $costs] {
        lassign $cost ratio slow fast name
        if {$setup_short <= 0 || $fast > $hold_room} {
            lappend kept_hold $name [get_full_name $endpoint]
            continue
        }
        lappend trimmed $name
        set setup_short [expr {$setup_short - $slow}]
        set hold_room [expr {$hold_room - $fast}]
    }
}
if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
}
puts "route: [llength $trimmed] hold buffers taken off scan input paths, $resized repeaters there made size 8"

# A delay cell that stays on a scan input holds about 0.17 ns at ff for 0.58 ns at ss, and the
# extracted clock of a chain's first flop can come 0.5 ns earlier at ss than these estimates
# show. A size-1 buffer takes its place wherever the endpoint then keeps 0.06 ns of hold. The
# extracted hold of these endpoints came about 0.05 ns above their estimates.
set lighter 0
foreach {name endpoint} $kept_hold {
    set inst [$block findInst $name]
    set before [$inst getMaster]
    if {![string match sky130_fd_sc_hd__dlygate* [$before getName]]} continue
    set held [get_property [get_pins $endpoint] slack_min]
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__buf_1]
    estimate_parasitics -global_routing
    puts [format "route: %s at %s, hold %.3f ns with the delay cell, %.3f with a buffer" $name $endpoint \
        $held [get_property [get_pins $endpoint] slack_min]]
    if {[get_property [get_pins $endpoint] slack_min] < 0.06} {
        $inst swapMaster $before
        estimate_parasitics -global_routing
    } else {
        incr lighter
    }
}
puts "route: $lighter delay cells on scan input paths made size-1 buffers"

# SRAM data drivers with a slow input
# The size-8 driver beside each din0 pin passes some of its input edge on: an input at 0.9 ns
# gave 0.102 ns at the pin, over its 0.1 ns. The cell that drives a slow driver input gets the next
# drive strength of its kind, up to three times, until that input is under 0.6 ns.
set upsized 0
for {set round 0} {$round < 3} {incr round} {
    set slow_inputs 0
    foreach inst [$block getInsts] {
        if {![string match sram_input_driver* [$inst getName]]} continue
        if {[get_property [get_pins [$inst getName]/A] slew_max] < 0.6} continue
        incr slow_inputs
        set source [[[$inst findITerm A] getNet] getFirstOutput]
        if {$source eq "NULL"} continue
        set cell [$source getInst]
        if {[$cell isDoNotTouch] || ![regexp {^(.*_)(\d+)$} [[$cell getMaster] getName] -> family drive]} continue
        foreach stronger {2 4 6 8 12 16} {
            if {$stronger <= $drive} continue
            set master [$db findMaster $family$stronger]
            if {$master eq "NULL"} continue
            $cell swapMaster $master
            incr upsized
            break
        }
    }
    if {!$slow_inputs} break
    estimate_parasitics -global_routing
}
puts "route: $upsized cells upsized in front of SRAM data drivers, $slow_inputs inputs still at 0.6 ns or more"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack repaired

# Spare flops
# The tree, stitching and hold repair have made their connections, so the spare flops are now
# kept from repair like the spare gates.
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    $inst setDoNotTouch 1
    incr spare_flops
}
puts "route: $spare_flops spare flops kept from repair"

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

# Change order on revision A's routed base, in wires and vias alone

source $::env(FLOW_DIR)/route_setup.tcl

# The change order spends the layout constraints' bank-sum reserve.
unset_path_exceptions -to [get_pins {*u_update_*sum_q*/D}]

# Base as read
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set base_wires [$net getName] [$wire getLength] }
}

# Metal fill comes out and goes back once the new wires are in.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# Every cell locked, fillers included
set statuses {}
foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}

# Rewiring
set used [dict create]
set touched [dict create]
set rerouted [dict create]
set endpoints {}
set created {}
set reconnected [dict create]
set long_nets {}
proc eco_net {name} {
    odb::dbNet_create $::block $name
    lappend ::created $name
}
proc eco_spare {name role} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no spare $name" }
    $inst setDoNotTouch 0
    dict set ::used $name $role
}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
# A tie net or a kept driver refuses connections, so each lift is undone after the change.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set inst_kept [expr {[$inst isDoNotTouch] && ![dict exists $::used [$inst getName]]}]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        touch $old
    }
    set new_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_kept
    touch $net
    $inst setDoNotTouch $inst_kept
    if {[$iterm isInputSignal]} { dict set ::reconnected [$iterm getName] 1 }
}
proc eco_connect {name pin net} {
    set inst [$::block findInst $name]
    set target [$::block findNet $net]
    if {$inst eq "NULL" || $target eq "NULL"} { error "eco: no $name or no net $net" }
    rewire [$inst findITerm $pin] $target
}
proc eco_touched {name} {
    touch [$::block findNet $name]
}
proc eco_endpoint {name pin} {
    lappend ::endpoints "[[$::block findInst $name] getName]/$pin"
}
proc eco_long_net {name} {
    lappend ::long_nets $name
}

# Changed nets lose their wires, and the router lays them again at the end of the session.
proc reroute_touched {} {
    dict for {name net} $::touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set ::rerouted $name 1
    }
    set ::touched [dict create]
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
    estimate_parasitics -global_routing
}

# Endpoints in the fan-out of every reconnected input
# The timer walks from each input that the change wired to the timing checks that it reaches: flop
# data and scan pins, clock-gate enables, macro pins and output ports. They join the flop pins that
# the plan names.
proc check_pin {pin} {
    if {[get_property $pin direction] ne "input"} { return 0 }
    foreach edge [get_timing_edges -to $pin] {
        set from [get_property $edge from_pin]
        if {$from eq $pin || [get_property $from is_port]} continue
        if {[get_property $from instance] eq [get_property $pin instance]} { return 1 }
    }
    return 0
}
proc fanout_endpoints {known} {
    set names [dict create]
    foreach endpoint $known {
        dict set names [get_full_name [endpoint_pin $endpoint]] 1
    }
    set found {}
    foreach pin [get_fanout -from [get_pins [dict keys $::reconnected]] -endpoints_only] {
        if {[get_property $pin is_port]} {
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name $pin]
        } elseif {[check_pin $pin]} {
            set name [[sta::sta_to_db_pin $pin] getName]
        } else {
            continue
        }
        if {![dict exists $names [get_full_name $pin]]} { lappend found $name }
    }
    concat $known [lsort $found]
}
proc endpoint_pin {endpoint} {
    if {[string first / $endpoint] < 0} { return [get_ports $endpoint] }
    get_pins $endpoint
}

global_route -start_incremental
source $::env(ECO_PLAN)
puts "eco: [dict size $used] spares taken by the plan, [dict size $touched] nets changed"
reroute_touched
report_slack eco_global
set wired [llength $endpoints]
set endpoints [fanout_endpoints $endpoints]
puts "eco: [llength $endpoints] new endpoints, [expr {[llength $endpoints] - $wired}] of them beyond the pins that the plan wires"

# Spares for the repairs
# A repair takes the nearest spare of a kind whose inputs are all still tied, from the groups that
# a pattern names.
proc spare_free {inst} {
    if {[dict exists $::used [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^spare_\w+_tie_\d+$} [[$driver getInst] getName]]} { return 0 }
    }
    return 1
}
proc nearest_spare {groups kind x y role {limit_um ""}} {
    set best ""
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind"} continue
        if {![regexp "^spare_(${groups})_${kind}_\\d+\$" $name]} continue
        if {![spare_free $inst]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "eco: no free $kind spare in $groups for $role" }
    if {$limit_um ne "" && [lindex $best 0] > $limit_um * $::dbu} {
        puts [format "eco: %s finds no free %s within %.0f um" $role $kind $limit_um]
        return ""
    }
    set inst [lindex $best 1]
    eco_spare [$inst getName] $role
    puts [format "eco: %s takes %s, %.1f um away" $role [$inst getName] [expr {[lindex $best 0] / double($::dbu)}]]
    return $inst
}

# A spare buffer or delay cell in front of some loads of one net
set spare_nets 0
proc spare_in_front {spare load_iterms use} {
    set net [[lindex $load_iterms 0] getNet]
    # A layout that an earlier change made has nets of these names already.
    set name "eco_${use}_[incr ::spare_nets]"
    while {[$::block findNet $name] ne "NULL"} {
        set name "eco_${use}_[incr ::spare_nets]"
    }
    set output [odb::dbNet_create $::block $name]
    rewire [$spare findITerm A] $net
    rewire [$spare findITerm X] $output
    foreach iterm $load_iterms {
        rewire $iterm $output
    }
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Hold at the new endpoints only
# A repair with the flow's margin would also pad old endpoints, so each new endpoint that misses
# hold at the fast corner gets the nearest spare delay cell, and nothing else changes.
# A trial of this repair sets ECO_HOLD_TARGET above 0, so that endpoints which meet hold get cells too.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]
global_route -start_incremental
set hold_cells 0
foreach endpoint $endpoints {
    if {[string first / $endpoint] < 0 || [get_property [get_pins $endpoint] slack_min] >= $hold_target} continue
    set iterm [[$block findInst [file dirname $endpoint]] findITerm [file tail $endpoint]]
    lassign [$iterm getAvgXY] found x y
    spare_in_front [nearest_spare {\w+} dlygate4sd3_1 $x $y "hold at $endpoint"] [list $iterm] hold
    incr hold_cells
}
reroute_touched
puts "eco: $hold_cells spare delay cells at new endpoints"

# Heavily loaded changed nets
# A request or sum net that the change order taps can end near the slew and capacitance limits
# of its driver. Where the driver's edge exceeds 1.2 ns at the slow corner, the spare gates on the
# net move behind the nearest spare size-4 buffer. The long nets that the plan buffers itself are
# left as it made them. A buffer more than 150 um away would only lengthen the net (368 um gave
# 1.62 ns of slew on a net that the plan taps), so such a net is left as the plan made it.
set relief_reach_um 150
global_route -start_incremental
set relieved 0
foreach name [dict keys $rerouted] {
    if {$name in $long_nets} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {[get_property [sta_pin $driver] slew_max] <= 1.2} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $used [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] found x y
    set buffer [nearest_spare {\w+} buf_4 $x $y "relief of $name" $relief_reach_um]
    if {$buffer eq ""} continue
    spare_in_front $buffer $loads relief
    incr relieved
}
reroute_touched
puts "eco: $relieved changed nets relieved of their new loads"

# SRAM data drivers
# A slow edge at the size-8 driver of a din0 pin carries through to the pin, which has 0.1 ns.
# A driver whose pin reads 0.095 ns or more at the slow corner on the global-route estimate gets a
# spare size-4 buffer of its bank's island in front, which takes the sum net's load off it. The 5%
# below the limit stands for the estimate's error.
global_route -start_incremental
set isolation_slew 0.095
set isolated 0
foreach inst [$block getInsts] {
    if {![string match sram_input_driver* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} continue
        if {[get_property [sta_pin $iterm] slew_max] < $isolation_slew} continue
        if {![regexp {^u_search_(\w+)\.u_bank_(\w+)\.} [$macro getName] -> channel bank]} {
            error "eco: the data driver [$inst getName] of [$macro getName] is slow, and no bank island serves it"
        }
        lassign [$inst getLocation] x y
        spare_in_front [nearest_spare "bank_${channel}_$bank" buf_4 $x $y "isolation of [$inst getName]"] \
            [list [$inst findITerm A]] isolation
        incr isolated
    }
}
reroute_touched
puts "eco: $isolated SRAM data drivers behind a spare buffer, their pins at $isolation_slew ns or more"

# Detailed route
# The router mends antennas by bridges on higher metal alone, so that it adds no cell. A net that
# still breaks the rule gets the nearest spare diode, and the router runs again.
proc route_detail {} {
    detailed_route -bridge_antennas -output_drc $::reports/eco_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
route_detail

# A trial of the diode repair names nets in ECO_DIODE_NETS, which get the nearest spare diode to
# their first load whether or not they break the rule.
if {[info exists ::env(ECO_DIODE_NETS)] && [llength $::env(ECO_DIODE_NETS)]} {
    global_route -start_incremental
    foreach net_name $::env(ECO_DIODE_NETS) {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco: no net $net_name for a diode trial" }
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load $iterm; break }
        }
        if {$load eq ""} { error "eco: net $net_name has no load for a diode trial" }
        lassign [$load getAvgXY] found x y
        rewire [[nearest_spare {\w+} diode_2 $x $y "diode trial on $net_name"] findITerm DIODE] $net
    }
    reroute_touched
    route_detail
}

for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
    if {!$antenna_nets} break
    set violations [dict create]
    set net_name ""
    foreach line [split [read [open $reports/eco_antenna.rpt]] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
        if {$net_name ne "" && ![dict exists $violations $net_name] && [regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
            dict set violations $net_name [list $inst_name $pin_name]
        }
    }
    if {![dict size $violations]} { error "eco: $antenna_nets antenna violations, and the report names no net and pin" }
    global_route -start_incremental
    dict for {net_name pin} $violations {
        lassign [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getAvgXY] found x y
        set diode [nearest_spare {\w+} diode_2 $x $y "antenna of $net_name"]
        rewire [$diode findITerm DIODE] [$block findNet $net_name]
    }
    reroute_touched
    route_detail
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
set drc_markers [regexp -all -line {^violation type} [read [open $reports/eco_drc.rpt]]]
puts "eco: $drc_markers DRC markers, $antenna_nets nets with antenna violations"

# Cells as in the base
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
set cell_changes 0
if {[llength [$block getInsts]] != [llength $start_cells]} {
    puts "eco: [llength $start_cells] cells in the base, [llength [$block getInsts]] now"
    incr cell_changes
}
foreach entry $start_cells {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] \
        || [$inst getOrient] ne $orient} {
        puts "eco: $name is not as it was in the base"
        incr cell_changes
    }
}

# Fill and supplies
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

# Spares used and left in each group
# A spare that an earlier change wired counts as taken before, and only spares with every input
# still tied count as left.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\w+)_(tie_\d+)$} [$inst getName]] \
        && [regexp {^spare_(\w+?)_([a-z0-9]+_\d+)_\d+$} [$inst getName] -> group kind]} {
        if {[dict exists $used [$inst getName]]} {
            set state used
        } elseif {[spare_free $inst]} {
            set state left
        } else {
            set state before
        }
        dict update groups $group counts { dict incr counts "$kind $state" }
    }
}
set report [open $reports/eco_spares.rpt w]
puts $report [format "%-16s %-16s %6s %5s %5s" group cell before used left]
set totals {before 0 used 0 left 0}
foreach group [lsort [dict keys $groups]] {
    set counts [dict get $groups $group]
    set kinds [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
    foreach kind $kinds {
        set figures {}
        foreach state {before used left} {
            set count [expr {[dict exists $counts "$kind $state"] ? [dict get $counts "$kind $state"] : 0}]
            dict incr totals $state $count
            lappend figures $count
        }
        puts $report [format "%-16s %-16s %6d %5d %5d" $group $kind {*}$figures]
    }
}
puts $report [format "%-33s %6d %5d %5d" "all groups" {*}[dict values $totals]]
puts $report "\nuse of each spare taken"
dict for {name role} $used {
    puts $report [format "%-44s %s" $name $role]
}
close $report

# Nets rerouted and the longest new wire
set report [open $reports/eco_nets.rpt w]
set longest {0 ""}
set moved 0
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    if {[dict exists $rerouted $name]} {
        if {$length > [lindex $longest 0]} { set longest [list $length $name] }
        puts $report [format "rerouted %-60s %9.1f um" $name $length]
    } elseif {[dict exists $base_wires $name] && [dict get $base_wires $name] != ($wire eq "NULL" ? -1 : [$wire getLength])} {
        puts $report [format "moved    %-60s %9.1f um" $name $length]
        incr moved
    }
}
foreach name $long_nets {
    puts $report [format "long     %-60s %9.1f um" $name [expr {[[[$block findNet $name] getWire] getLength] / double($dbu)}]]
}
set longest_created {0 ""}
foreach name $created {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "eco: the new net $name has no wire" }
    set length [expr {[$wire getLength] / double($dbu)}]
    if {$length > [lindex $longest_created 0]} { set longest_created [list $length $name] }
}
puts $report [format "longest net that the plan created %.1f um (%s)" {*}$longest_created]
puts $report [format "%d nets rerouted by the change order, %d more moved by the router, longest new wire %.1f um (%s)" \
    [dict size $rerouted] $moved {*}$longest]
close $report
puts [exec tail -1 $reports/eco_nets.rpt]

# New endpoints and electrical figures
# The list is taken again, with the inputs that the repairs wired.
proc check_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} { return macro }
    if {[string match *dlclkp* [$master getName]]} { return "clock gate" }
    return register
}
set report [open $reports/eco_endpoints.rpt w]
puts $report [format "%-70s %14s %13s  %s" endpoint "setup ss (ns)" "hold ff (ns)" check]
foreach endpoint [fanout_endpoints $endpoints] {
    set pin [endpoint_pin $endpoint]
    puts $report [format "%-70s %14.3f %13.3f  %s" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min] [check_kind $pin]]
}
close $report

set report [open $reports/eco_slews.rpt w]
puts $report [format "%-60s %10s" pin "slew ss (ns)"]
foreach inst [$block getInsts] {
    if {![regexp {^u_search_\w+\.u_bank_\w+\.u_macro$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![string match din0* [[$iterm getMTerm] getName]]} continue
        puts $report [format "%-60s %10.3f" [get_full_name [sta_pin $iterm]] [get_property [sta_pin $iterm] slew_max]]
    }
}
foreach inst [$block getInsts] {
    if {![string match u_regs.u_apb.request_* [$inst getName]]} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    puts $report [format "%-60s %10.3f" "[$inst getName]/Q net" $worst]
}
foreach name $long_nets {
    set worst 0.0
    foreach iterm [[$block findNet $name] getITerms] {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    puts $report [format "%-60s %10.3f" "$name long net" $worst]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

if {$drc_markers || $antenna_nets || $cell_changes} {
    error "eco: the layout is not clean or not metal-only ($reports/eco_drc.rpt, $reports/eco_antenna.rpt)"
}

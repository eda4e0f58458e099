# Port arcs of the block as one session times them: the flat netlist on its SPEF, or the model in a wrapper

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Parasitics
# A flat session stops where a loaded driver has none, since it would time as a bare pin load.
if {$::env(SPEF_FILE) ne ""} {
    if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
        error "model arcs: no parasitics in $::env(SPEF_FILE)"
    }
    read_spef $::env(SPEF_FILE)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(SPEF_FILE) ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
        error "model arcs: cannot read the parasitic annotation report"
    }
    set loaded_bare 0
    foreach line [lrange [split $annotation \n] 1 $bare] {
        set driver [get_pins -quiet [string trim $line]]
        if {$driver eq ""} { set driver [get_ports -quiet [string trim $line]] }
        if {$driver eq ""} { error "model arcs: cannot read '[string trim $line]' in the parasitic annotation report" }
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr loaded_bare
        }
    }
    if {$partial || $loaded_bare} {
        error "model arcs: $loaded_bare loaded drivers and $partial partly annotated drivers lack parasitics in $::env(SPEF_FILE)"
    }
}

set report [open $::env(REPORT) w]
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
set edges {rise ^ fall v}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set data_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_ports $port }
}

# Insertion delay of each clock port
# The flat netlist reaches its registers through the tree, and the model through its clock tree arcs.
proc report_insertion {report setting} {
    foreach clock [all_clocks] {
        sta::redirect_string_begin
        if {$::env(SPEF_FILE) eq ""} {
            report_clock_latency -clock $clock -include_internal_latency -digits 4
        } else {
            report_clock_latency -clock $clock -digits 4
        }
        set text [sta::redirect_string_end]
        foreach {edge mark} $::edges {
            if {![regexp "$edge -> $edge\\n.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency" $text -> early late]} {
                error "model arcs: cannot read the $edge latency of [get_name $clock]"
            }
            puts $report "$setting\tinsertion_min\t[get_name $clock]\t$edge\t[get_name $clock]\t$early\t-"
            puts $report "$setting\tinsertion_max\t[get_name $clock]\t$edge\t[get_name $clock]\t$late\t-"
        }
    }
}

# Setup and hold of each data input against each clock that captures it
# A constraint counts from the clock port: the data path from the input, less the capture clock's
# latency, plus the check's own time (its sign reversed for hold). Uncertainty is left out, as in a model.
proc report_constraints {report setting} {
    set roles {setup {setup recovery "clock gating setup"} hold {hold removal "clock gating hold"}}
    foreach port $::data_ports {
        foreach {edge mark} $::edges {
            foreach {check side} {setup max hold min} {
                set worst {}
                foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 4] {
                    if {[$end check_role] ni [dict get $roles $check]} continue
                    if {[$end is_path_delay]} { error "model arcs: [get_full_name $port] ends in a path delay" }
                    # A path between two clocks starts at an edge shifted to meet the capture, which its start
                    # arrival leaves out. The data path is the same from an input delay of the capturing clock.
                    if {[sta::path_end_property $end startpoint_clock] ne [$end target_clk]} continue
                    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set value [expr {$check eq "setup" ? $data - [$end target_clk_delay] + [$end margin]
                                                       : [$end target_clk_delay] + [$end margin] - $data}]
                    set key "[get_name [$end target_clk]] [[$end target_clk_edge] transition]"
                    if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $value [get_full_name [$end pin]]]
                    }
                }
                dict for {key found} $worst {
                    lassign $key clock clock_edge
                    puts $report "$setting\t$check\t[get_full_name $port]\t$edge\t$clock$clock_edge\t[ns [lindex $found 0]]\t[lindex $found 1]"
                }
            }
        }
    }
}

# Clock to output, the latest and the earliest
proc report_outputs {report setting} {
    foreach port [all_outputs] {
        foreach {edge mark} $::edges {
            foreach {figure side} {output_max max output_min min} {
                set ends [sta::find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1000000]
                set worst {}
                foreach end $ends {
                    if {![$end is_output_delay]} continue
                    # The path's tag names the launching clock and its edge, from which its arrival counts.
                    set start [[$end path] start_path]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock mark]} {
                        error "model arcs: cannot read the launching clock of [get_full_name $port] from '[$start tag]'"
                    }
                    set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                    set value [expr {[$end data_arrival_time] - $launch}]
                    set key $clock$mark
                    if {![dict exists $worst $key] || ($side eq "max" ? $value > [lindex [dict get $worst $key] 0]
                                                                         : $value < [lindex [dict get $worst $key] 0])} {
                        dict set worst $key [list $value [get_full_name [$start pin]]]
                    }
                }
                dict for {clock found} $worst {
                    puts $report "$setting\t$figure\t[get_full_name $port]\t$edge\t$clock\t[ns [lindex $found 0]]\t[lindex $found 1]"
                }
            }
        }
    }
}

# Slew of each input port, where its driver meets the port net
proc report_port_slews {report setting} {
    foreach port [all_inputs] {
        foreach edge {rise fall} {
            puts $report "$setting\tport_slew\t[get_full_name $port]\t$edge\t-\t[format %.4f [get_property $port slew_max_$edge]]\t-"
        }
    }
}

# Input slews
# Each setting gives the clock ports' and the data inputs' transition, or the specification's buf_4
# driver on every input, and may name the figures that it reads. A driving cell outweighs a later
# transition in the timer, so it comes last. Insertion delay is always read without derates, and
# DERATED names the figures read with DERATE_FILE.
set derated [expr {[info exists ::env(DERATED)] ? $::env(DERATED) : {}}]
set settings $::env(SETTINGS)
foreach setting $settings {
    lassign $setting name clock_slew data_slew read
    if {$read eq ""} { set read {insertion setup output} }
    if {$name eq "buf_4"} {
        if {$setting ne [lindex $settings end]} { error "model arcs: the buf_4 setting must come last" }
        set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
    } else {
        set_input_transition $clock_slew [get_ports $clock_ports]
        set_input_transition $data_slew $data_ports
    }
    foreach {figures procedure} {insertion report_insertion {setup hold} report_constraints output report_outputs
                                 slew report_port_slews} {
        if {[lindex $figures 0] ni $read} continue
        unset_timing_derate
        if {[llength $derated] && [lindex $figures 0] in $derated} { source $::env(DERATE_FILE) }
        $procedure $report $name
    }
}
puts $report "end"
close $report

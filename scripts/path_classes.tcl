# Worst path of each class and the endpoints under each exception, one corner and one mode

source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set delay [dict get {slow max fast min} $corner]
set report [open $::env(REPORT) w]
set period [get_property [get_clocks clk] period]

# Classes
# Each row is a name, the modes it exists in, and -from, -through, -to and excluded pins as
# {kind patterns}. Every pattern must match, and every class must have a path.
set classes {
    {"SRAM read capture"             {func shift} {} {pins {*.u_macro/dout0*}} {} {}}
    {"SRAM address and control"      {func shift} {} {} {pins {*.u_macro/addr0* *.u_macro/csb0 *.u_macro/web0}} {}}
    {"SRAM write data"               {func shift} {} {} {pins {*.u_macro/din0*}} {}}
    {"bank read-modify-write sum"    {func shift} {} {} {pins {u_search_*.u_update_*.sum_q*/D}} {}}
    {"sample fan-out to the groups"  {func shift} {} {} {pins {u_search_*.gen_group*.u_group.sample_*_q*/D}} {}}
    {"search correlators"            {func shift} {} {} {pins {u_search_*.gen_group*.gen_correlator*/D}} {}}
    {"carrier NCO accumulate"        {func shift} {pins {u_front_*.phase_q*/CLK}} {} {pins {u_front_*.phase_q*/D}} {}}
    {"front end mixer and decimator" {func shift} {} {} {pins {u_front_*/D}} {pins {u_front_*.phase_q*/D}}}
    {"tracking correlators and NCOs" {func shift} {} {} {pins {u_track.gen_channel*/D}} {}}
    {"tracking loops"                {func shift} {} {} {pins {u_track.u_loop.*/D}} {}}
    {"symbol aligners"               {func shift} {} {} {pins {u_align_*/D}} {pins {u_align_*.u_history.*/D}}}
    {"handoff"                       {func shift} {} {} {pins {u_handoff.*/D}} {}}
    {"bus pipe, west to east stage"  {func shift} {pins {u_bus_pipe.west_stage_q*/CLK}} {} {pins {u_bus_pipe.east_stage_q*/D}} {}}
    {"register bridge, clk to pclk"  {func shift} {clocks clk} {} {clocks pclk} {}}
    {"register bridge, pclk to clk"  {func shift} {clocks pclk} {} {clocks clk} {}}
    {"reset release"                 {func}       {registers {}} {} {async {}} {}}
    {"reset ports"                   {func shift} {ports {rst_n presetn}} {} {} {}}
    {"ADC inputs"                    {func shift} {ports {adc_*}} {} {} {}}
    {"bus inputs"                    {func shift} {ports {bus_in*}} {} {} {}}
    {"bus outputs"                   {func shift} {} {} {ports {bus_out*}} {}}
    {"handoff strobe"                {func shift} {ports {handoff_strobe}} {} {} {}}
    {"handoff outputs"               {func shift} {} {} {ports {handoff_valid handoff_state*}} {}}
    {"message inputs"                {func shift} {ports {msg_valid msg_last msg_data*}} {} {} {}}
    {"message ready"                 {func shift} {} {} {ports {msg_ready}} {}}
    {"APB inputs"                    {func shift} {ports {psel penable pwrite paddr* pwdata*}} {} {} {}}
    {"APB outputs"                   {func shift} {} {} {ports {prdata* pready pslverr}} {}}
    {"scan inputs"                   {func shift} {ports {scan_in*}} {} {} {}}
    {"scan outputs"                  {func shift} {} {} {ports {scan_out*}} {}}
    {"scan enable"                   {shift}      {ports {scan_en}} {} {} {}}
    {"scan shift"                    {shift}      {registers {}} {} {pins {*/SCD}} {}}
}

proc objects {spec} {
    lassign $spec kind patterns
    switch $kind {
        registers { return [all_registers -clock_pins] }
        async { return [all_registers -async_pins] }
    }
    set found {}
    foreach pattern $patterns {
        set matched [get_$kind -quiet $pattern]
        if {![llength $matched]} {
            error "path classes: $kind pattern $pattern matches nothing"
        }
        lappend found {*}$matched
    }
    return $found
}

proc path_arguments {from through to exclude} {
    set arguments {}
    if {[llength $from]} { lappend arguments -from [objects $from] }
    if {[llength $through]} { lappend arguments -through [objects $through] }
    if {[llength $to]} {
        set ends [objects $to]
        if {[llength $exclude]} {
            set skipped [dict create]
            foreach pin [objects $exclude] { dict set skipped [get_full_name $pin] 1 }
            set kept {}
            foreach pin $ends {
                if {![dict exists $skipped [get_full_name $pin]]} { lappend kept $pin }
            }
            set ends $kept
        }
        lappend arguments -to $ends
    }
    return $arguments
}

proc worst_path {arguments delay} {
    set worst ""
    foreach end [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc check_name {end} {
    set role [$end check_role]
    if {[$end is_path_delay]} {
        return "[$end min_max] delay ($role)"
    }
    return $role
}

proc endpoint_count {arguments delay} {
    set ends {}
    foreach end [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $end endpoint]] 1
    }
    return [dict size $ends]
}

# Worst path of each class
# Setup is reported at the slow corner and hold at the fast one. A class with setup paths but no
# hold path has its hold check cut, and the row says so with its endpoint count.
set check [dict get {max setup min hold} $delay]
foreach class $classes {
    lassign $class name modes from through to exclude
    if {$mode ni $modes} continue
    set arguments [path_arguments $from $through $to $exclude]
    set end [worst_path $arguments $delay]
    if {$end ne ""} {
        set fields [list path $mode $corner $name [check_name $end] [format %.3f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        # The last field is the worst slack into the endpoint from any start point, which is what
        # sign-off lists for it. A new search frees the path ends of the last one.
        set endpoint [get_property $end endpoint]
        set endpoint_worst [worst_path [list -to $endpoint] $delay]
        lappend fields [format %.3f [get_property $endpoint_worst slack]]
        puts $report [join $fields \t]
        continue
    }
    if {$delay eq "min" && [worst_path $arguments max] ne ""} {
        puts $report [join [list cut $mode $corner $name [endpoint_count $arguments max]] \t]
        continue
    }
    error "path classes: $name has no $check path in $mode"
}

# Exceptions as read
# write_sdc gives every exception in one form, so each is replayed into a recorder and its own
# -from, -through and -to objects are then searched.
set written $::env(REPORT).sdc
write_sdc -no_timestamp $written
set channel [open $written]
set commands [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel

namespace eval recorded {
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
                     set_disable_timing set_case_analysis} {
        proc $command {args} [format {return [list %s {*}$args]} $command]
    }
}

set registers [dict create]
foreach pin [all_registers -data_pins] { dict set registers [get_full_name $pin] data }
foreach pin [all_registers -async_pins] { dict set registers [get_full_name $pin] reset }

proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::registers $name]} { return "[dict get $::registers $name] pin" }
    if {[$pin is_top_level_port]} { return "output port" }
    if {[get_property [$pin instance] is_macro]} { return "macro pin" }
    return "internal pin"
}

proc path_kind {end} {
    set start [get_property $end startpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set origin [expr {[$start is_top_level_port] ? "port" : "register"}]
    set target [endpoint_kind [get_property $end endpoint]]
    if {$start_clock in {"" NULL} || $end_clock in {"" NULL}} {
        return "unclocked $origin to $target"
    }
    if {[get_name $start_clock] ne [get_name $end_clock]} {
        return "$origin to $target, [get_name $start_clock] to [get_name $end_clock]"
    }
    return "$origin to $target inside [get_name $end_clock]"
}

# Excepted endpoints
# A hold-only false path has no hold paths left to find, so its endpoints are those of its setup
# paths, and the search for hold paths must come back empty. Kinds that this cannot count fail.
set index 0
set inside 0
set excepted [dict create]
foreach command $commands {
    if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups|disable_timing|case_analysis) } $command]} continue
    incr index
    set recorded [namespace eval recorded $command]
    set arguments [lassign $recorded kind]
    set text [regsub -all {\s+} $command " "]
    set short [string range $text 0 159]
    if {$kind eq "set_case_analysis"} {
        puts $report [join [list case $mode $corner $index $text] \t]
        continue
    }
    set search {}
    set hold 0
    set setup 0
    while {[llength $arguments]} {
        set arguments [lassign $arguments option]
        switch -- $option {
            -from - -to - -through {
                set arguments [lassign $arguments value]
                lappend search $option $value
            }
            -hold { set hold 1 }
            -setup { set setup 1 }
            -ignore_clock_latency { }
            default {
                if {![string is double -strict $option]} {
                    error "path classes: cannot count the endpoints of '$short' (option $option)"
                }
            }
        }
    }
    switch $kind {
        set_max_delay { set found max; set empty "" }
        set_min_delay { set found min; set empty "" }
        set_false_path {
            if {$hold == $setup} {
                error "path classes: cannot count the endpoints of a full false path '$short'"
            }
            set found [expr {$hold ? "max" : "min"}]
            set empty [expr {$hold ? "min" : "max"}]
        }
        default { error "path classes: cannot count the endpoints of '$short'" }
    }
    set ends [dict create]
    set kinds [dict create]
    foreach end [find_timing_paths {*}$search -path_delay $found -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        if {[dict exists $ends $name]} continue
        if {$empty eq "" && ![$end is_path_delay]} continue
        set path [path_kind $end]
        dict set ends $name $path
        dict set excepted $name 1
        dict incr kinds $path
        if {[regexp {^register to .* inside } $path]} { incr inside }
    }
    if {$empty ne "" && [llength [find_timing_paths {*}$search -path_delay $empty -group_path_count 1]]} {
        error "path classes: '$short' leaves $empty paths"
    }
    set counts [join [lmap {path count} $kinds { format "%d %s" $count $path }] ";"]
    puts $report [join [list exception $mode $corner $index $text [dict size $ends] $counts] \t]
}
puts $report [join [list inside $mode $corner $inside] \t]

# Carrier NCO
# The accumulate must be a plain setup check captured by clk, with no exception on any phase_q
# endpoint. The timer gives a path end's capture clock but not its cycle, so the launch and
# capture edges of the worst path are read from its report.
if {$delay eq "max"} {
    set accumulator [objects {pins {u_front_*.phase_q*/D}}]
    set single_cycle 0
    foreach end [find_timing_paths -from [objects {pins {u_front_*.phase_q*/CLK}}] -to $accumulator \
            -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end is_check] && ![$end is_path_delay] && [$end check_role] eq "setup"
                && [$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq "clk"} {
            incr single_cycle
        }
    }
    set end [worst_path [list -from [objects {pins {u_front_*.phase_q*/CLK}}] -to $accumulator] max]
    with_output_to_variable worst_report \
        [list report_checks -from [get_property $end startpoint] -to [get_property $end endpoint]]
    set edges [regexp -all -inline -line {^\s+\S+\s+(\S+)\s+clock clk \(rise edge\)} $worst_report]
    set launch [lindex $edges 1]
    set capture [lindex $edges 3]
    set covered 0
    foreach pin $accumulator {
        if {[dict exists $excepted [get_full_name $pin]]} { incr covered }
    }
    puts $report [join [list nco $mode $corner [llength $accumulator] $single_cycle $covered $launch $capture] \t]
    if {$single_cycle != [llength $accumulator] || $covered || abs($capture - $launch - $period) > 0.01} {
        set nco_fault "$single_cycle of [llength $accumulator] phase_q endpoints are single-cycle setup checks, $covered excepted"
    }
}

close $report
puts [exec cat $::env(REPORT)]

if {[info exists nco_fault]} {
    error "path classes: carrier NCO: $nco_fault"
}
if {$inside} {
    error "path classes: $inside excepted endpoints are register-to-register paths inside one clock"
}

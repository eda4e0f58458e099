# Setup at ss or hold at ff at the endpoints of a change, one corner and one mode in the session

source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set other [dict get {max min min max} $delay]

# Endpoint list
# ENDPOINTS names one or more files. The first field of each line names a pin, a first line that
# starts with "endpoint" is a header, and a line that starts with # is a comment. A pin with a
# timing check of its own is reported as it is. Any other pin stands for every check in its
# fan-out, so that a reconnected driver brings in the clock gates, flops and macro pins that it
# now reaches.
set listed {}
foreach list_file $::env(ENDPOINTS) {
    set channel [open $list_file]
    set number 0
    set first 1
    foreach line [split [read $channel] \n] {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        set name [lindex [regexp -inline {^\S+} $text] 0]
        if {$name eq "endpoint" && $first} { set first 0; continue }
        set first 0
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            error "eco timing: line $number of $list_file names no pin or port: [string range $line 0 79]"
        }
        lappend listed $pin
    }
    close $channel
}
if {![llength $listed]} { error "eco timing: no endpoints in $::env(ENDPOINTS)" }

set registers [dict create]
foreach pin [all_registers -data_pins] { dict set registers [get_full_name $pin] data }
foreach pin [all_registers -async_pins] { dict set registers [get_full_name $pin] reset }

# A clock gate's enable has no register behind it: the check is against the clock at the gate.
proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return "output port" }
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} { return "clock gating" }
    }
    if {[dict exists $::registers $name]} { return "register [dict get $::registers $name]" }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return "macro pin" }
    return "other check"
}

proc worst_end {pin side} {
    set worst ""
    foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# Slack of each endpoint
# A check that an exception removes on this side (the hold of a crossing) is reported as cut. An
# endpoint with no check on either side fails, since it would otherwise read as met.
set report [open $::env(REPORT) w]
set seen [dict create]
foreach pin $listed {
    set source [get_full_name $pin]
    set ends [get_fanout -from $pin -endpoints_only -flat]
    if {![llength $ends]} { error "eco timing: $source reaches no timing check" }
    foreach end_pin $ends {
        set name [get_full_name $end_pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set via [expr {$name eq $source ? "" : $source}]
        set end [worst_end $end_pin $delay]
        if {$end eq ""} {
            if {[worst_end $end_pin $other] eq ""} { error "eco timing: $name has no setup or hold check" }
            puts $report [join [list $check $mode $corner $name [endpoint_kind $end_pin] cut "" "" $via] \t]
            continue
        }
        set role [$end check_role]
        if {[$end is_path_delay]} { set role "[$end min_max] delay ($role)" }
        set slack [format %.3f [get_property $end slack]]
        set start [get_full_name [get_property $end startpoint]]
        puts $report [join [list $check $mode $corner $name [endpoint_kind $end_pin] $slack $role $start $via] \t]
    }
}
close $report
puts [exec cat $::env(REPORT)]
puts "eco timing: $check of [dict size $seen] endpoints from [llength $listed] listed pins"

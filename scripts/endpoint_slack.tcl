# Slack of the endpoints that a report lists, on given parasitics, one corner a session

source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set check $::env(CHECK)
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]

set slacks {}
foreach line [split [read [open $::env(ENDPOINTS)]] "\n"] {
    if {![regexp {^(\S+/\S+)\s} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "endpoint_slack: no pin $name" }
    lappend slacks [list [get_property $pin $property] $name]
}
if {![llength $slacks]} { error "endpoint_slack: no endpoints in $::env(ENDPOINTS)" }
foreach entry [lsort -real -index 0 $slacks] {
    puts [format "%s %8.3f %s" $check {*}$entry]
}
puts "$check: [llength $slacks] endpoints"

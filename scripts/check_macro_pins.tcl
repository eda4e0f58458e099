# Routed slew at the SRAM input pins, slow corner

set limit $::env(PIN_SLEW_LIMIT)
source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# Pins by kind
# Port 1 is tied off and its pins never switch, so they are listed but not held to the limit.
set report [open $::env(REPORT) w]
set over 0
set kinds {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        regexp {^[a-z]+[01]} $pin_name kind
        set pin [get_pins "[$inst getName]/$pin_name"]
        set slew [get_property $pin slew_max]
        set switching [regexp {^(addr0|din0|wmask0|csb0|web0)} $pin_name]
        set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
        if {![dict exists $kinds $kind]} { dict set kinds $kind [list 0.0 "" 0 $switching] }
        lassign [dict get $kinds $kind] worst worst_pin count held
        incr count
        if {$slew > $worst} { set worst $slew; set worst_pin "[$inst getName]/$pin_name" }
        dict set kinds $kind [list $worst $worst_pin $count $held]
        if {$switching && !$constant && $slew > $limit} {
            puts $report [format "over %-55s %.3f ns" "[$inst getName]/$pin_name" $slew]
            incr over
        }
    }
}
foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] worst worst_pin count held
    puts $report [format "%-7s %3d pins, worst %.3f ns at %s%s" $kind $count $worst $worst_pin \
        [expr {$held ? "" : " (not held)"}]]
}
puts $report [format "%d switching pins over %.3f ns" $over $limit]
close $report
puts [exec cat $::env(REPORT)]
if {$over} {
    error "macro pins: $over switching SRAM inputs over $limit ns"
}

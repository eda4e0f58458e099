# Worst setup and hold slack of the scan outputs in one session

source scripts/timing_session.tcl

set report [open $::env(REPORT) w]
foreach {check side} {setup max hold min} {
    set ends [sta::find_timing_paths -to [get_ports {scan_out[*]}] -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1]
    if {![llength $ends]} { error "output reading: no $check path ends at the scan outputs" }
    set worst [lindex [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends] 0]
    puts $report [format "%s\t%s\t%.4f\t%s" $check [get_full_name [$worst pin]] [expr {[$worst slack] * 1e9}] \
        [get_full_name [[[$worst path] start_path] pin]]]
}
close $report

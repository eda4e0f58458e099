# Timing of the trial wrapper at one corner in one mode, on the block's Liberty model and the wrapper's wires

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_liberty $::env(LIB_FILE)
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
set summary [open $reports/timing_${mode}_$corner.tsv w]

# Every port of the mode that is not a clock, held by the mode or a supply must end a timed path
set held [get_ports $::env(HELD_PORTS)]
set block [ord::get_db_block]
set untimed {}
set checked 0
foreach port [get_ports $::env(TIMED_PORTS)] {
    if {[lsearch -exact $held $port] >= 0} continue
    if {[[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} continue
    incr checked
    if {![string is double -strict [get_property $port slack_max]] || [get_property $port slack_max] > 1e20} {
        lappend untimed [get_full_name $port]
    }
}
puts $summary [format "ports\t%s\t%s\t%d" $mode $corner $checked]
puts $summary [format "untimed\t%s\t%s\t%d\t%s" $mode $corner [llength $untimed] [join $untimed " "]]

# A path end lives only until the next search, so its slack and endpoint are read before the report.
proc report_worst {summary mode corner chip_clocks reports enables} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
        if {$path eq ""} {
            error "trial timing: no $check path at $corner in the $mode mode"
        }
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $summary [format "%s\t%s\t%s\t%s\t%.3f\t%s" $check $mode $corner $chip_clocks $slack $endpoint]
        puts "trial timing $mode $corner, $chip_clocks chip clocks: worst $check [format %.3f $slack] ns at $endpoint"
        report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 3 \
            > $reports/${check}_${mode}_${corner}_$chip_clocks.rpt

        foreach port $enables {
            set path [lindex [find_timing_paths -from $port -path_delay $delay -sort_by_slack] 0]
            set name [get_full_name $port]
            if {$path eq ""} {
                error "trial timing: no $check path from $name at $corner in the $mode mode"
            }
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $summary [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $name $mode $corner $chip_clocks $check $slack $endpoint]
            puts "trial timing $mode $corner, $chip_clocks chip clocks: $name $check [format %.3f $slack] ns at $endpoint"
            report_checks -from $port -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 3 \
                > $reports/${name}_${check}_${mode}_${corner}_$chip_clocks.rpt
        }
    }
}

# Chip clocks at the wrapper's pins
# scan_en is reported on its own wherever the mode leaves it free, against its budget.
set enables [expr {[lsearch -exact $held [get_ports scan_en]] < 0 ? [get_ports scan_en] : {}}]
report_worst $summary $mode $corner plain $reports $enables

# Chip clocks balanced to the block
# The chip is to balance its port registers to the block's registers, so the virtual clocks take
# the latency that the model gives each clock pin, the wrapper's wire included.
foreach {clock chip_clock} {clk clk_chip pclk pclk_chip} {
    sta::with_output_to_variable text \
        [list report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 3]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text _ early late]} {
        error "trial timing: no latency of $clock in\n$text"
    }
    set_clock_latency -min $early [get_clocks $chip_clock]
    set_clock_latency -max $late [get_clocks $chip_clock]
    puts $summary [format "latency\t%s\t%s\t%s\t%.3f\t%.3f" $mode $corner $clock $early $late]
}
report_worst $summary $mode $corner balanced $reports $enables
close $summary

# Power of every instance on the workload's activity, typical corner

source $::env(FLOW_DIR)/load.tcl
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# Activity
# A pin without activity of its own falls back to the default input activity, which says nothing
# about the workload, so a file that covers too few pins fails the report.
set activity $::env(ACTIVITY)
if {![file readable $activity] || [file size $activity] == 0} {
    error "power: activity file $activity is missing or empty"
}
read_saif -scope $::env(ACTIVITY_SCOPE) $activity
report_activity_annotation > $power_dir/annotation.rpt

set annotated 0
set pins 0
set stream [open $power_dir/annotation.rpt]
foreach line [split [read $stream] \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} continue
    incr pins $count
    if {$source eq "saif"} { incr annotated $count }
}
close $stream
if {$pins == 0} {
    error "power: no pin counts in $power_dir/annotation.rpt"
}
set share [expr {double($annotated) / $pins}]
puts [format "activity: %d of %d pins annotated (%.2f%%)" $annotated $pins [expr {100.0 * $share}]]
if {$share < $::env(MIN_ANNOTATED)} {
    error [format "power: only %.2f%% of the pins are annotated from %s, under %.0f%%" \
        [expr {100.0 * $share}] $activity [expr {100.0 * $::env(MIN_ANNOTATED)}]]
}

# Typical parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $power_dir/typical.spef
read_spef $power_dir/typical.spef
set_propagated_clock [all_clocks]

# Group totals
report_power
report_power -format json > $power_dir/groups.json

# Clock network
# Walk each clock from its port through buffers, inverters and clock gates. Every register or
# macro reached is a leaf of the nearest gate above it, or of the port where no gate is.
set clock_role {}
set domain {}
foreach port {clk pclk} {
    set queue [list [list [[$block findBTerm $port] getNet] $port]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net owner
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $clock_role $name]} continue
            set master [$inst getMaster]
            set lib_cell [get_lib_cells -quiet */[$master getName]]
            if {[$master isBlock]} {
                set role sink
            } elseif {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
                set role gate
            } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
                set role tree
            } else {
                set role sink
            }
            dict set clock_role $name $role
            dict set domain $name $owner
            if {$role eq "sink"} continue
            set next_owner [expr {$role eq "gate" ? $name : $owner}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $next_owner]
                }
            }
        }
    }
}

# Instances
# One row an instance: power, cell kind, place in the clock network, and the instances on either
# side of it, from which the table assigns unnamed cells to units.
set scene [sta::cmd_scene]
set stream [open $power_dir/instances.tsv w]
puts $stream [join {instance master kind clock_role domain output_nets loads drivers \
    internal_w switching_w leakage_w total_w} \t]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$lib_cell eq ""} {
        set kind physical
    } elseif {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]} {
        set kind sequential
    } else {
        set kind combinational
    }
    set output_nets {}
    set loads {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend output_nets [$net getName]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend loads [[$other getInst] getName] }
            }
            foreach bterm [$net getBTerms] { lappend loads port:[$bterm getName] }
        } elseif {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
            }
        }
    }
    set role [expr {[dict exists $clock_role $name] ? [dict get $clock_role $name] : "-"}]
    set owner [expr {[dict exists $domain $name] ? [dict get $domain $name] : "-"}]
    set power [list 0.0 0.0 0.0 0.0]
    if {$lib_cell ne ""} {
        set power [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
    }
    set row [list $name [$master getName] $kind $role $owner [join $output_nets " "] \
        [join [lsort -unique $loads] " "] [join [lsort -unique $drivers] " "]]
    set row [lmap field $row {string map {\\ ""} $field}]
    puts $stream [join [concat $row $power] \t]
}
close $stream

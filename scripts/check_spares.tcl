# Spare cells of the routed base, by group and kind

source $::env(FLOW_DIR)/load.tcl

set failures {}
proc fail {item message} {
    lappend ::failures "FAIL $item: $message"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

proc short_master {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} { lappend iterms $iterm }
    }
    return $iterms
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    return $drivers
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Plan
set plan_file $::env(FLOW_DIR)/spares.tsv
if {![file readable $plan_file]} { error "spare check: no plan $plan_file" }
set plan [dict create]
set handle [open $plan_file]
set line_number 0
foreach line [split [read $handle] "\n"] {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(bank|between|regs_request|regs_response|lock|module)\t([a-z0-9]+_[0-9]+)\t([1-9][0-9]*)$} $line -> kind cell count]} {
        error "spare check: $plan_file line $line_number not understood: $line"
    }
    if {[$db findMaster sky130_fd_sc_hd__$cell] eq "NULL"} { error "spare check: no cell $cell in the library" }
    dict set plan $kind $cell $count
}
close $handle
foreach kind {bank between regs_request regs_response lock module} {
    if {![dict exists $plan $kind]} { error "spare check: the plan has no rows of kind $kind" }
}

# Spares by group
set groups [dict create]
foreach channel {down load} {
    foreach bank {even odd} { dict set groups bank_${channel}_$bank bank }
    dict set groups between_$channel between
}
dict set groups regs_request regs_request
dict set groups regs_response regs_response
dict set groups lock lock

set group_pattern {^spare_(bank_(?:down|load)_(?:even|odd)|between_(?:down|load)|regs_request|regs_response|lock|module_[0-9]+)_(.+)_([0-9]+)$}
set members [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp $group_pattern $name -> group cell index]} {
        fail $name "name fits no spare group"
        continue
    }
    if {[string match module_* $group]} { dict set groups $group module }
    if {![dict exists $groups $group]} {
        fail $name "group $group is not planned"
        continue
    }
    dict lappend members $group [list $inst $cell $index]
    incr spare_count
}
if {!$spare_count} { error "spare check: no spare cell in [$block getName]" }

set modules [lsort -dictionary [lmap group [dict keys $groups] { if {[string match module_* $group]} { set group } else continue }]]
if {![llength $modules]} { fail module_0 "no general module found" }
for {set index 0} {$index < [llength $modules]} {incr index} {
    if {[lindex $modules $index] ne "module_$index"} {
        fail module_$index "missing, while modules up to [lindex $modules end] exist"
        break
    }
}

# Counts against the plan
set complete [dict create]
set tie_nets [dict create]
set spare_kind [dict create]
dict for {group kind} $groups {
    set found [dict create]
    set ties {}
    if {[dict exists $members $group]} {
        foreach member [dict get $members $group] {
            lassign $member inst cell index
            if {$cell eq "tie"} {
                lappend ties [list $index $inst]
                continue
            }
            dict lappend found $cell [list $index $inst]
        }
    }
    set whole 1
    dict for {cell count} [dict get $plan $kind] {
        set indices {}
        if {[dict exists $found $cell]} {
            foreach entry [dict get $found $cell] {
                lassign $entry index inst
                if {[short_master $inst] ne $cell} {
                    fail [$inst getName] "is a [short_master $inst], not a $cell"
                    set whole 0
                }
                if {$index >= $count} { fail [$inst getName] "index beyond the plan's $count" }
                if {$index < $count} { lappend indices $index }
                dict set spare_kind [$inst getName] [list $group [expr {[$inst findITerm CLK] eq "NULL" ? "gate" : "flop"}]]
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            if {$index ni $indices} {
                fail spare_${group}_${cell}_$index "missing"
                set whole 0
            }
        }
        if {[llength $indices] != [llength [lsort -unique $indices]]} { fail spare_${group}_$cell "an index repeats" }
    }
    dict for {cell entries} $found {
        if {![dict exists $plan $kind $cell]} {
            foreach entry $entries { fail [[lindex $entry 1] getName] "cell $cell is not planned for a $kind group" }
        }
    }
    if {![llength $ties]} {
        fail spare_${group}_tie_0 "the group has no tie cell"
        set whole 0
    }
    set ties [lsort -integer -index 0 $ties]
    for {set position 0} {$position < [llength $ties]} {incr position} {
        lassign [lindex $ties $position] index inst
        if {$index != $position} { fail [$inst getName] "tie indices are not contiguous from 0" }
        dict set spare_kind [$inst getName] [list $group tie]
        if {[short_master $inst] ne "conb_1"} {
            fail [$inst getName] "is a [short_master $inst], not a conb_1"
            continue
        }
        set lo [$inst findITerm LO]
        set tied_net "spare_${group}_tied_$index"
        if {[$lo getNet] eq "NULL" || [[$lo getNet] getName] ne $tied_net} {
            fail [pin_name $lo] "not on net $tied_net"
            continue
        }
        dict set tie_nets $tied_net $group
    }
    dict set complete $group $whole
}

# Core reset
# Repair splits the reset into a tree of buffers and inverter pairs, so a reset pin is followed back
# to the first cell that is neither. The reset used by most core flops is the core reset.
proc buffer_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} { return [list "port $port" $inversions] }
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} { return [list "net [$net getName] with [llength $drivers] drivers" $inversions] }
        set driver [lindex $drivers 0]
        set master [short_master [$driver getInst]]
        if {[regexp {^(clk)?inv_|^bufinv_} $master]} {
            incr inversions
        } elseif {![regexp {^(clk)?buf_|^bufbuf_|^dlygate|^dlymetal|^clkdlybuf} $master]} {
            return [list [pin_name $driver] $inversions]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return [list "[[$driver getInst] getName]/A open" $inversions] }
    }
    return [list "a loop of buffers" $inversions]
}

proc reset_source {net} {
    lassign [buffer_root $net] root inversions
    string cat $root [expr {$inversions % 2 ? " (inverted)" : ""}]
}

# Clock of a pin: the port, whether a clock gate stands on the way, the cells other than clock
# buffers, and the count of buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    set others {}
    set buffers 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list "" $gated [concat $others open] $buffers] }
        set port [input_port $net]
        if {$port ne ""} { return [list $port $gated $others $buffers] }
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} { return [list "" $gated [concat $others "[llength $drivers] drivers"] $buffers] }
        set inst [[lindex $drivers 0] getInst]
        set master [short_master $inst]
        if {[regexp {^clkbuf_} $master]} {
            incr buffers
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(sdl|dl)clkp_} $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            lappend others "[$inst getName] ($master)"
            set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
            if {[$inst findITerm $input] eq "NULL"} { return [list "" $gated $others $buffers] }
            set net [[$inst findITerm $input] getNet]
        }
    }
    return [list "" $gated [concat $others loop] $buffers]
}

set flop_pattern {^sky130_fd_sc_hd__(s?e?df|edf)}
set reset_roots [dict create]
set core_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $spare_kind [$inst getName]]} continue
    if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
    lappend core_flops $inst
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    if {[lindex [clock_source [$inst findITerm CLK]] 0] ne "clk"} continue
    dict incr reset_roots [reset_source [$reset getNet]]
}
if {![dict size $reset_roots]} { error "spare check: no clk flop has a reset" }
set core_reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_roots] 0]

# Scan chains
# Each chain is followed back from its scan output, through the buffers and inverter pairs of the
# link, to its scan input, and must hold as many flops as the stitching report gives.
set chain_file $out/scan_chains.rpt
if {![file readable $chain_file]} { error "spare check: no chain report $chain_file" }
set planned_chains {}
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+) flops } $line -> index clock length]} {
        error "spare check: $chain_file line not understood: $line"
    }
    lappend planned_chains [list $index $clock $length]
}
close $handle
if {![llength $planned_chains]} { error "spare check: $chain_file lists no chain" }

set chain_of [dict create]
set chain_clock [dict create]
set seen [dict create]
foreach entry $planned_chains {
    lassign $entry index clock length
    dict set chain_clock $index $clock
    set output [$block findBTerm "scan_out\[$index\]"]
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
        fail "scan_out\[$index\]" "port or its net not found"
        continue
    }
    set net [$output getNet]
    set flops {}
    set inversions 0
    set broken ""
    while {$broken eq ""} {
        set port [input_port $net]
        if {$port ne ""} {
            if {$port ne "scan_in\[$index\]"} { set broken "reaches port $port" }
            break
        }
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} {
            set broken "net [$net getName] has [llength $drivers] drivers"
            break
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [short_master $inst]
        if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
            if {[[$driver getMTerm] getName] ne "Q"} { set broken "[pin_name $driver] is not a Q"; break }
            if {[dict exists $seen [$inst getName]]} { set broken "[$inst getName] is met twice"; break }
            dict set seen [$inst getName] $index
            set flops [linsert $flops 0 $inst]
            set next [$inst findITerm SCD]
        } elseif {[regexp {^(clk)?inv_|^bufinv_} $master]} {
            incr inversions
            set next [$inst findITerm A]
        } elseif {[regexp {^(clk)?buf_|^bufbuf_|^dlygate|^dlymetal|^clkdlybuf} $master]} {
            set next [$inst findITerm A]
        } else {
            set broken "[$inst getName] ($master) stands in the link"
            break
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { set broken "[$inst getName] has its link input open"; break }
        set net [$next getNet]
    }
    if {$broken ne ""} {
        fail "scan_out\[$index\]" "chain broken, $broken"
    } elseif {[llength $flops] != $length} {
        fail "scan_out\[$index\]" "chain holds [llength $flops] flops from scan_in\[$index\], the report gives $length"
    } elseif {$inversions % 2} {
        fail "scan_out\[$index\]" "an odd count of inverters stands in the chain"
    } else {
        foreach flop $flops { dict set chain_of [$flop getName] $index }
    }
}

# Each spare by kind
set flop_count 0
set gate_count 0
set tie_count 0
if {[$block findBTerm scan_en] eq "NULL"} { error "spare check: no scan_en port" }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $spare_kind $name]} continue
    lassign [dict get $spare_kind $name] group kind
    if {![$inst isDoNotTouch]} { fail $name "not kept from repair (dont_touch)" }
    if {![$inst isPlaced]} { fail $name "not placed" }

    if {$kind eq "tie"} {
        incr tie_count
        set net [[$inst findITerm LO] getNet]
        if {$net eq "NULL"} continue
        if {![$net isDoNotTouch]} { fail [$net getName] "tie net not kept from repair (dont_touch)" }
        if {[llength [$net getBTerms]]} { fail [pin_name [$inst findITerm LO]] "tie net reaches a port" }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set load [$iterm getInst]
            if {![dict exists $spare_kind [$load getName]] || [lindex [dict get $spare_kind [$load getName]] 1] eq "tie"
                || [lindex [dict get $spare_kind [$load getName]] 0] ne $group || ![$iterm isInputSignal]} {
                fail [pin_name $iterm] "on tie net [$net getName] but not an input of a spare of $group"
            }
            incr loads
        }
        if {!$loads} { fail [pin_name [$inst findITerm LO]] "tie drives nothing" }
        continue
    }

    # inputs on a tie of the group, except the flop's clock, reset and scan pins
    foreach iterm [signal_iterms $inst INPUT] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin in {CLK RESET_B SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail [pin_name $iterm] "input floating"
        } elseif {![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $group} {
            fail [pin_name $iterm] "on net [$net getName], not a tie of $group"
        }
    }

    if {$kind eq "gate"} {
        incr gate_count
        foreach iterm [signal_iterms $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail [pin_name $iterm] "output drives net [$net getName]"
            }
        }
        continue
    }

    incr flop_count
    lassign [clock_source [$inst findITerm CLK]] port gated others buffers
    if {$port ne "clk" || $gated || [llength $others] || !$buffers} {
        set net [[$inst findITerm CLK] getNet]
        fail $name/CLK "on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not an ungated leaf of clk\
            (port '$port', [expr {$gated ? "gated" : "ungated"}], $buffers clock buffers[expr {[llength $others] ? ", through [join $others {, }]" : ""}])"
    }
    set reset [$inst findITerm RESET_B]
    if {[$reset getNet] eq "NULL"} {
        fail $name/RESET_B "floating"
    } else {
        set source [reset_source [$reset getNet]]
        if {$source ne $core_reset} {
            fail $name/RESET_B "on [[$reset getNet] getName] from $source, not the core reset from $core_reset"
        }
    }
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
        fail $name/SCE "floating"
    } else {
        lassign [buffer_root [$sce getNet]] root inversions
        if {$root ne "port scan_en" || $inversions % 2} {
            fail $name/SCE "on [[$sce getNet] getName] from $root[expr {$inversions % 2 ? ", inverted" : ""}], not scan_en"
        }
    }
    if {![dict exists $chain_of $name]} {
        fail $name/SCD "not in a scan chain from a scan_in port to its scan_out port"
    } elseif {[dict get $chain_clock [dict get $chain_of $name]] ne "clk"} {
        fail $name/SCD "in chain [dict get $chain_of $name], which is not a clk chain"
    }

    # Q serves its chain alone
    set pending [list [[$inst findITerm Q] getNet]]
    set steps 0
    while {[llength $pending] && [incr steps] < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} { fail $name/Q "open"; break }
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} { fail $name/Q "reaches port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [short_master $load]
            if {[[$iterm getMTerm] getName] eq "SCD" && [regexp $flop_pattern [[$load getMaster] getName]]} continue
            if {[regexp {^(clk)?(inv|buf)_|^dlygate|^dlymetal|^clkdlybuf} $master]} {
                lappend pending [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                continue
            }
            fail $name/Q "drives [pin_name $iterm] outside the chain"
        }
    }
}

# Farthest core flop from a general module
set centres {}
foreach group $modules {
    if {![dict get $complete $group]} continue
    set xs {}
    set ys {}
    foreach member [dict get $members $group] {
        lassign [center [lindex $member 0]] x y
        lappend xs $x
        lappend ys $y
    }
    lappend centres [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set farthest ""
foreach inst $core_flops {
    if {![$inst isPlaced]} continue
    lassign [center $inst] x y
    set nearest ""
    foreach centre $centres {
        lassign $centre group centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $group] }
    }
    if {$nearest ne "" && ($farthest eq "" || [lindex $nearest 0] > [lindex $farthest 0])} {
        set farthest [list {*}$nearest [$inst getName]]
    }
}

# Report
set report [open $::env(REPORT) w]
puts $report [format "%-16s %-13s %5s %5s %9s" group kind cells ties "area um2"]
set spare_area 0.0
foreach group [lsort -dictionary [dict keys $groups]] {
    set cells 0
    set ties 0
    set group_area 0.0
    if {[dict exists $members $group]} {
        foreach member [dict get $members $group] {
            set inst [lindex $member 0]
            if {[lindex $member 1] eq "tie"} { incr ties } else { incr cells }
            set group_area [expr {$group_area + [area $inst]}]
        }
    }
    set spare_area [expr {$spare_area + $group_area}]
    puts $report [format "%-16s %-13s %5d %5d %9.1f%s" $group [dict get $groups $group] $cells $ties $group_area \
        [expr {[dict get $complete $group] ? "" : "  incomplete"}]]
}
puts $report ""
foreach kind {bank between regs_request regs_response lock module} {
    set kind_groups [lmap group [dict keys $groups] { if {[dict get $groups $group] eq $kind} { set group } else continue }]
    set cells [dict create]
    foreach group $kind_groups {
        if {![dict exists $members $group]} continue
        foreach member [dict get $members $group] { dict incr cells [lindex $member 1] }
    }
    set listing [lmap cell [lsort [dict keys $cells]] { format "%s %d" $cell [dict get $cells $cell] }]
    puts $report [format "%-13s %2d %-6s %s" $kind [llength $kind_groups] [expr {[llength $kind_groups] == 1 ? "group" : "groups"}] [join $listing {, }]]
}
puts $report ""
puts $report [format "spare area: %.1f um2 in %d cells (%d gates, %d flops, %d ties)" \
    $spare_area $spare_count $gate_count $flop_count $tie_count]
set reset_flops [tcl::mathop::+ {*}[dict values $reset_roots]]
puts $report [format "core reset: %s, on %d of the %d clk flops with a reset" \
    $core_reset [dict get $reset_roots $core_reset] $reset_flops]
if {$farthest eq ""} {
    fail farthest "no complete general module or no placed flop"
} else {
    lassign $farthest distance group flop
    puts $report [format "farthest flop from a general module: %s, %.1f um (Manhattan) from the centre of %s" \
        $flop [expr {$distance / double($dbu)}] $group]
}

# Totals of the insertion report
set insertion_file $out/reports/spares.rpt
if {![file readable $insertion_file]} {
    fail $insertion_file "not found"
} elseif {![regexp -line {^spares: ([0-9]+) cells \(([0-9]+) gates, ([0-9]+) flops, ([0-9]+) ties\), ([0-9.]+) um2$} \
        [exec cat $insertion_file] -> cells gates flops ties inserted_area]} {
    fail $insertion_file "has no totals line"
} elseif {$cells != $spare_count || $gates != $gate_count || $flops != $flop_count || $ties != $tie_count
        || abs($inserted_area - $spare_area) > 0.1} {
    fail $insertion_file "inserted $cells cells ($gates gates, $flops flops, $ties ties, $inserted_area um2), the base holds\
        $spare_count ($gate_count gates, $flop_count flops, $tie_count ties, [format %.1f $spare_area] um2)"
}

puts $report ""
foreach line $failures { puts $report $line }
set verdict [format "spare check: %d %s failed" [llength $failures] [expr {[llength $failures] == 1 ? "item" : "items"}]]
puts $report [expr {[llength $failures] ? $verdict : "spare check: PASS"}]
close $report
puts [exec cat $::env(REPORT)]
if {[llength $failures]} {
    error $verdict
}
puts "spare check: PASS, $spare_count spares in [dict size $groups] groups"

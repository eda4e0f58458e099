# Scan chains by location

set core_chains 16
set max_chain 600
set tree_leaf 24
set tree_fanout 12

# Clock of a flop, traced back through buffers, inverters and clock gates to its port
set clock_of_net [dict create]
proc clock_port {net} {
    if {[dict exists $::clock_of_net [$net getName]]} { return [dict get $::clock_of_net [$net getName]] }
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    dict set ::clock_of_net [$net getName] $port
    return $port
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName].$pin.scan"]
        $iterm connect $net
    }
    return $net
}

# First stage of a synchronizer: named so by the wrappers, or its data is a constant or comes
# straight from a flop of the other clock
proc synchronizer_head {inst} {
    if {[string match *first_stage_q* [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match *conb* $master]} { return 1 }
        if {[string match sky130_fd_sc_hd__sdf* $master]
            && [clock_port [[$driver findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]} {
            return 1
        }
    }
    return 0
}

# Chain order inside one strip: up its western half, down its eastern half
proc u_order {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# Scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend domains $clock $inst
}
foreach clock [dict keys $domains] {
    if {$clock ni {clk pclk}} {
        error "scan: [llength [dict get $domains $clock]] flops are clocked from '$clock'"
    }
}

# Core flops in strips from west to east, one chain each; the APB flops make the last chain
set chains {}
set core_flops [lsort -integer -index 1 [lmap flop [dict get $domains clk] { list $flop {*}[center $flop] }]]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [u_order [lmap entry $strip { lindex $entry 0 }]]
}
lappend chains [u_order [dict get $domains pclk]]

# A chain must not end on the first stage of a synchronizer, since the scan output port would then
# read that stage beside the second one. Inside a chain the link is held off by scan_en.
set ordered {}
foreach chain $chains {
    if {[synchronizer_head [lindex $chain end]]} {
        for {set last [expr {[llength $chain] - 2}]} {$last >= 0} {incr last -1} {
            if {![synchronizer_head [lindex $chain $last]]} break
        }
        if {$last < 0} { error "scan: a chain holds only synchronizer heads" }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    if {[llength $chain] > $max_chain} { error "scan: a chain of [llength $chain] flops is over $max_chain" }
    lappend ordered $chain
}

# Stitch
set scan_en [[$block findBTerm scan_en] getNet]
set sce_pins {}
set report [open $out/scan_chains.rpt w]
set index 0
foreach chain $ordered {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set sce [$flop findITerm SCE]
        $sce connect $scan_en
        lappend sce_pins $sce
        set previous [net_of $flop Q]
    }

    # The scan output port was tied low: its driver gives way to a buffer from the chain's tail
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" && [$other isOutputSignal]} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [center [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set head [lindex $chain 0]
    set tail [lindex $chain end]
    puts $report [format "chain %2d %-4s %4d flops head %s tail %s" $index \
        [clock_port [[$head findITerm CLK] getNet]] [llength $chain] [$head getName] [$tail getName]]
    incr index
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match *conb* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

# scan_en tree
# The flops' enable pins are split by location into clusters of at most 24, each behind a buffer at
# its centre, and the buffers likewise up to the port, so that the enable gets a tree of its own
# and repair does not have to grow one from a single net of several thousand pins. The clock gates
# stay on the port's net, as instantiated.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_by_location [lrange $sorted $half end] $limit]
}
set loads [lmap iterm [lsort -unique $sce_pins] { list $iterm {*}[center [$iterm getInst]] }]
set level 0
set limit $tree_leaf
set buffers 0
while {[llength $loads] > $tree_fanout} {
    set next {}
    set cell [expr {$level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]
    set cluster_index 0
    foreach cluster [split_by_location $loads $limit] {
        set name "scan_en_tree_${level}_$cluster_index"
        set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr cluster_index
        incr buffers
    }
    set loads $next
    set limit $tree_fanout
    incr level
}
foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $scan_en
}
puts "scan: [llength $ordered] chains stitched, scan_en tree of $buffers buffers over $level levels"

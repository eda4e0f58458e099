# Spare cells for a change order after the base masks
#
# Sourced after the first global placement, ahead of scan stitching and the clock tree. Each
# spare is placed FIRM in free sites beside the logic it may serve, so that placement, repair and
# legalization flow round it. Gate inputs go to a tie cell of the group and outputs stay open.

set spare_prefix spare_
set spare_tie_inputs 16
set site_width [expr {round(0.46 * $dbu)}]

# Plan
set spare_plan [dict create]
set plan_file [open $::env(FLOW_DIR)/spares.tsv]
foreach line [split [read $plan_file] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line kind cell count
    if {[$db findMaster sky130_fd_sc_hd__$cell] eq "NULL"} { error "spares: no cell $cell" }
    dict lappend spare_plan $kind [list $cell $count]
}
close $plan_file

# Sites taken by fixed cells, macros, hard blockages and group regions
set taken [dict create]
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc take_sites {y x0 x1} {
    for {set site [expr {$x0 / $::site_width}]} {$site < ($x1 + $::site_width - 1) / $::site_width} {incr site} {
        dict set ::taken "$y $site" 1
    }
}
set keep_out {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round(2.0 * $dbu)}]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    dict for {y segments} $rows_by_y {
        if {$y >= [$box yMin] && $y < [$box yMax]} { take_sites $y [$box xMin] [$box xMax] }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Nearest free slot to a point, with a gap of free sites on either side
proc free_slot {x y width gap} {
    set row_height [expr {round(2.72 * $::dbu)}]
    set sites [expr {($width + $::site_width - 1) / $::site_width}]
    set best ""
    foreach radius {20 60 150 400} {
        set reach [expr {round($radius * $::dbu)}]
        dict for {row_y segments} $::rows_by_y {
            set dy [expr {abs($row_y + $row_height / 2 - $y)}]
            if {$dy > $reach} continue
            foreach segment $segments {
                lassign $segment row_x0 row_x1 orient
                set first [expr {($row_x0 + $::site_width - 1) / $::site_width}]
                set last [expr {$row_x1 / $::site_width - $sites}]
                set centre [expr {max($first, min($last, round(($x - $width / 2.0) / $::site_width)))}]
                for {set step 0} {$step * $::site_width <= $reach} {incr step} {
                    set found ""
                    foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                        if {$site < $first || $site > $last} continue
                        set free 1
                        for {set other [expr {$site - $gap}]} {$other < $site + $sites + $gap} {incr other} {
                            if {[dict exists $::taken "$row_y $other"]} { set free 0; break }
                        }
                        if {!$free} continue
                        set box [list [expr {$site * $::site_width}] $row_y \
                            [expr {$site * $::site_width + $width}] [expr {$row_y + $row_height}]]
                        if {[overlaps_any $box $::keep_out]} continue
                        set found $site
                        break
                    }
                    if {$found eq ""} continue
                    set distance [expr {abs($found * $::site_width + $width / 2.0 - $x) + $dy}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [expr {$found * $::site_width}] $row_y $orient]
                    }
                    break
                }
            }
        }
        if {$best ne ""} { return [lrange $best 1 end] }
    }
    error "spares: no free site within 400 um of ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
}

proc overlaps_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
    }
    return 0
}

# One spare at a point
set spare_count 0
set spare_area 0.0
set spares_by_group [dict create]
proc place_spare {group cell suffix x y {gap 1}} {
    set master [$::db findMaster sky130_fd_sc_hd__$cell]
    set name "$::spare_prefix${group}_$suffix"
    lassign [free_slot $x $y [$master getWidth] $gap] site_x row_y orient
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    take_sites $row_y $site_x [expr {$site_x + [$master getWidth]}]
    dict lappend ::spares_by_group $group $inst
    incr ::spare_count
    set ::spare_area [expr {$::spare_area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
    return $inst
}

proc group_cells {kind} {
    set cells {}
    foreach entry [dict get $::spare_plan $kind] {
        lassign $entry cell count
        for {set index 0} {$index < $count} {incr index} { lappend cells [list $cell $index] }
    }
    return $cells
}

# Cells spread evenly along a line between two points
proc place_line {group cells x0 y0 x1 y1} {
    set count [llength $cells]
    set position 0
    foreach entry $cells {
        lassign $entry cell index
        set share [expr {($position + 0.5) / $count}]
        place_spare $group $cell ${cell}_$index [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
        incr position
    }
}

# Cells packed round a point
proc place_cluster {group cells x y} {
    foreach entry $cells {
        lassign $entry cell index
        place_spare $group $cell ${cell}_$index $x $y 2
    }
}

proc centroid {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "spares: no cell matches $pattern" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc macro_box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "spares: no macro $name" }
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set row_height [expr {round(2.72 * $dbu)}]
set core [$block getCoreArea]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Islands beside the search banks' write-data groups
# The saturation gates take the row next to the group on the channel side, evenly along the
# group, and the rest of the island the row beyond.
foreach channel {down load} {
    foreach bank {even odd} {
        set region [$block findRegion "u_search_${channel}_u_bank_${bank}_u_macro_data"]
        if {$region eq "NULL"} { error "spares: no write-data group for the $channel $bank bank" }
        set box [lindex [$region getBoundaries] 0]
        set macro [macro_box "u_search_$channel.u_bank_$bank.u_macro"]
        if {[lindex $macro 1] > [$box yMax]} {
            set first_y [expr {[$box yMin] - $row_height / 2}]
            set second_y [expr {$first_y - $row_height}]
        } else {
            set first_y [expr {[$box yMax] + $row_height / 2}]
            set second_y [expr {$first_y + $row_height}]
        }
        set gates {}
        set others {}
        foreach entry [group_cells bank] {
            if {[lindex $entry 0] eq "or2b_1"} { lappend gates $entry } else { lappend others $entry }
        }
        set group "bank_${channel}_$bank"
        place_line $group $gates [$box xMin] $first_y [$box xMax] $first_y
        place_line $group $others [$box xMin] $second_y [$box xMax] $second_y
    }
}

# Between each channel's two banks, at the mouth of the gap on the channel side
foreach channel {down load} {
    lassign [macro_box "u_search_$channel.u_bank_even.u_macro"] even_x0 even_y0 even_x1 even_y1
    lassign [macro_box "u_search_$channel.u_bank_odd.u_macro"] odd_x0 odd_y0 odd_x1 odd_y1
    set x [expr {($even_x1 + $odd_x0) / 2}]
    if {$even_y0 > $core_mid_y} {
        set y [expr {min($even_y0, $odd_y0) - 8 * $dbu}]
    } else {
        set y [expr {max($even_y1, $odd_y1) + 8 * $dbu}]
    }
    place_cluster "between_$channel" [group_cells between] $x $y
}

# Register file: decode and clear beside the request flops, read and next state beside the
# response register
place_cluster regs_request [group_cells regs_request] {*}[centroid "u_regs.u_apb.request_*_q*"]
place_cluster regs_response [group_cells regs_response] {*}[centroid "u_regs.u_file.response_data_q*"]

# Lock detectors
# The change order's lock-loss set taps the lock flops' next-state gates, which are weak. In run 37
# the module row left them 200 um from any spare, so they get a cluster of their own.
place_cluster lock [group_cells lock] {*}[centroid "u_track.u_loop.locked_q*"]

# General modules along the channel and up the north gap
set south_top [$core yMin]
set north_bottom [$core yMax]
set north_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $core_mid_y} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        lappend north_macros [list [$box xMin] [$box xMax]]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set module_pitch [expr {300 * $dbu}]
set module_points {}
set channel_y [expr {($south_top + $north_bottom) / 2}]
set columns [expr {int(([$core xMax] - [$core xMin]) / $module_pitch)}]
set margin [expr {(([$core xMax] - [$core xMin]) - ($columns - 1) * $module_pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
    lappend module_points [list [expr {[$core xMin] + $margin + $column * $module_pitch}] $channel_y]
}
set north_macros [lsort -integer -index 0 $north_macros]
for {set index 1} {$index < [llength $north_macros]} {incr index} {
    set gap_x0 [lindex $north_macros [expr {$index - 1}] 1]
    set gap_x1 [lindex $north_macros $index 0]
    if {$gap_x1 - $gap_x0 < 100 * $dbu} continue
    set gap_height [expr {[$core yMax] - $north_bottom}]
    foreach share {0.33 0.67} {
        lappend module_points [list [expr {($gap_x0 + $gap_x1) / 2}] [expr {round($north_bottom + $share * $gap_height)}]]
    }
}
set module_index 0
foreach point $module_points {
    place_cluster "module_$module_index" [group_cells module] {*}$point
    incr module_index
}

# Ties
# Each group's inputs share tie cells, one for about 16 inputs, each beside the spares it ties.
# The net takes another name than its cell, since a netlist can't hold both under one name.
proc spare_inputs {inst} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK RESET_B SCD SCE}} continue
        set iterm
    }
}
set tie_count 0
dict for {group insts} $spares_by_group {
    set inputs 0
    foreach inst $insts { incr inputs [llength [spare_inputs $inst]] }
    set ties [expr {max(1, ($inputs + $spare_tie_inputs - 1) / $spare_tie_inputs)}]
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[$inst getLocation] }]]
    set per_tie [expr {([llength $sorted] + $ties - 1) / $ties}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set members [lrange $sorted [expr {$tie * $per_tie}] [expr {($tie + 1) * $per_tie - 1}]]
        if {![llength $members]} continue
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        set cell [place_spare $group conb_1 tie_$tie [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 2]
        set net [odb::dbNet_create $block "${spare_prefix}${group}_tied_$tie"]
        [$cell findITerm LO] connect $net
        $cell setDoNotTouch 1
        foreach member $members {
            foreach iterm [spare_inputs [lindex $member 0]] { $iterm connect $net }
        }
        $net setDoNotTouch 1
        incr tie_count
    }
}

# Spare flops
# Clock from the clk port, so that the tree hangs them on an ungated leaf, and the core reset,
# the one that most clk flops take. Stitching adds their scan pins. The nearest flop's reset
# will not do, because the reset synchronizer's own flops take the rst_n port.
set clock_net [[$block findBTerm clk] getNet]
set reset_count [dict create]
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} continue
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock eq "NULL" || [$clock getNet] ne $clock_net || [$reset getNet] eq "NULL"} continue
    dict incr reset_count [[$reset getNet] getName]
}
if {![dict size $reset_count]} { error "spares: no flop with a reset on the clk port's net" }
set core_reset [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_count] 0]]
set spare_flops 0
set spare_gates 0
dict for {group insts} $spares_by_group {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[string match *conb* $master]} continue
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
            incr spare_gates
            continue
        }
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $core_reset
        incr spare_flops
    }
}

# Count and area by group
set report [open $out/reports/spares.rpt w]
dict for {group insts} $spares_by_group {
    set area 0.0
    set kinds [dict create]
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        dict incr kinds [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
    }
    puts $report [format "%-16s %4d cells %8.1f um2  %s" $group [llength $insts] $area $kinds]
}
puts $report [format "spares: %d cells (%d gates, %d flops, %d ties), %.1f um2" \
    $spare_count $spare_gates $spare_flops $tie_count $spare_area]
close $report
puts [read [open $out/reports/spares.rpt]]

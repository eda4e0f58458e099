# Legal placement and its checks

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $out/reports
file mkdir $reports

# conb_1 beside some cells breaks npc.2 after routing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# Dense bins
# The placer meets its target in its own bins, yet a few 60 um bins end over 60% once repair has
# sized and buffered. Cells at the edge of each bin over 58% cross into its least dense neighbour
# and are legalized again, a few microns each. Group members stay in their regions.
set bin_size [expr {60 * $dbu}]

# free row area and cell area by bin, as the density figure counts them
proc bin_density {block bin_size} {
    set free [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set column [expr {[$box xMin] / $bin_size}]} {$column <= [$box xMax] / $bin_size} {incr column} {
            for {set line [expr {[$box yMin] / $bin_size}]} {$line <= [$box yMax] / $bin_size} {incr line} {
                set width [expr {min([$box xMax], ($column + 1) * $bin_size) - max([$box xMin], $column * $bin_size)}]
                set height [expr {min([$box yMax], ($line + 1) * $bin_size) - max([$box yMin], $line * $bin_size)}]
                if {$width > 0 && $height > 0} { dict incr free "$column $line" [expr {wide($width) * $height}] }
            }
        }
    }
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bin_size}]} {$column <= [$box xMax] / $bin_size} {incr column} {
            for {set line [expr {[$box yMin] / $bin_size}]} {$line <= [$box yMax] / $bin_size} {incr line} {
                set width [expr {min([$box xMax], ($column + 1) * $bin_size) - max([$box xMin], $column * $bin_size)}]
                set height [expr {min([$box yMax], ($line + 1) * $bin_size) - max([$box yMin], $line * $bin_size)}]
                if {$width > 0 && $height > 0} { dict incr used "$column $line" [expr {wide($width) * $height}] }
            }
        }
    }
    set result [dict create]
    dict for {bin area} $free {
        if {$area < 0.25 * $bin_size * $bin_size} continue
        set cells [expr {[dict exists $used $bin] ? [dict get $used $bin] : 0}]
        dict set result $bin [expr {double($cells) / $area}]
    }
    return $result
}

set limit 0.58
for {set round 1} {$round <= 10} {incr round} {
    set densities [bin_density $block $bin_size]
    set worst 0.0
    set hot {}
    dict for {bin density} $densities {
        set worst [expr {max($worst, $density)}]
        if {$density > $limit} { lappend hot $bin }
    }
    puts [format "spread: round %d, densest bin %.1f%%, %d bins over %.0f%%" $round [expr {100 * $worst}] [llength $hot] [expr {100 * $limit}]]
    if {![llength $hot]} break

    # cells nearest the least dense neighbour cross into it
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set bin "[expr {$x / $bin_size}] [expr {$y / $bin_size}]"
        if {$bin in $hot} { dict lappend members $bin $inst }
    }
    set moved 0
    foreach bin $hot {
        lassign $bin column line
        set best ""
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set neighbour "[expr {$column + $dx}] [expr {$line + $dy}]"
            if {![dict exists $densities $neighbour]} continue
            set density [dict get $densities $neighbour]
            if {$density < $limit - 0.015 && ($best eq "" || $density < [lindex $best 0])} { set best [list $density $dx $dy] }
        }
        if {$best eq "" || ![dict exists $members $bin]} continue
        lassign $best density dx dy
        set excess [expr {min([dict get $densities $bin] - $limit + 0.01, $limit - 0.005 - $density) * $bin_size * $bin_size}]
        set edge_x [expr {$dx > 0 ? ($column + 1) * $bin_size : $column * $bin_size}]
        set edge_y [expr {$dy > 0 ? ($line + 1) * $bin_size : $line * $bin_size}]
        set ranked {}
        foreach inst [dict get $members $bin] {
            set box [$inst getBBox]
            if {$dx != 0} {
                set distance [expr {$dx > 0 ? $edge_x - [$box xMax] : [$box xMin] - $edge_x}]
            } else {
                set distance [expr {$dy > 0 ? $edge_y - [$box yMax] : [$box yMin] - $edge_y}]
            }
            lappend ranked [list $distance $inst]
        }
        set area 0
        foreach entry [lsort -integer -index 0 $ranked] {
            if {$area >= $excess} break
            lassign $entry distance inst
            lassign [$inst getLocation] x y
            set master [$inst getMaster]
            set step [expr {$distance + 2 * $dbu + ($dx != 0 ? [$master getWidth] : [$master getHeight])}]
            $inst setLocation [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            incr moved
        }
    }
    puts "spread: $moved cells moved out of dense bins"
    if {!$moved} break
    detailed_placement
}

check_placement -verbose -report_file_name $reports/place_legal.rpt
global_connect

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $reports/place_groups.rpt
set figures [open $reports/place_figures.rpt w]
set worst [dict create]
set total [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock]} { dict set worst $clock $slack; dict set total $clock 0.0 }
    dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
    if {$slack < 0} { dict set total $clock [expr {[dict get $total $clock] + $slack}] }
}
dict for {clock slack} $worst {
    puts $figures [format "%-5s WNS %.3f ns TNS %.3f ns" $clock $slack [dict get $total $clock]]
}
puts $figures [format "endpoints %d" [llength $paths]]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $figures [format "cells %d (taps and macros aside), area %.0f um2" $cells $cell_area]
close $figures
puts [read [open $reports/place_figures.rpt]]

# Constraints that leave an endpoint untimed
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
    puts [read [open $reports/place_check_setup.rpt]]
    error "place: check_setup reports unconstrained endpoints ($reports/place_check_setup.rpt)"
}

# Unclocked register pins; only the tied-off port 1 clocks of the SRAMs may stand here
check_setup -verbose -no_clock > $reports/place_check_clocks.rpt
set unclocked {}
foreach line [split [read [open $reports/place_check_clocks.rpt]] "\n"] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> instance pin]} continue
    set inst [$block findInst $instance]
    set tied 0
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set net [[$inst findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {!$tied} { lappend unclocked "$instance/$pin" }
}
if {[llength $unclocked]} {
    error "place: [llength $unclocked] register pins have no clock, such as [lindex $unclocked 0]"
}

# Macros: placed, fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_boxes {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {other ox0 oy0 ox1 oy1} $macro_boxes {
        if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend macro_boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $faults]} {
    error "place: illegal macro placement: [join $faults {; }]"
}

# Supplies: every supply pin on its net, and each net one connected grid
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open_supplies]} {
    error "place: [llength $open_supplies] supply pins are unconnected, such as [lindex $open_supplies 0]"
}
check_power_grid -net VDD -error_file $reports/place_grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/place_grid_vss.rpt

# Placement of the pin-bound groups
set group_report [open $reports/place_groups_distance.rpt w]
foreach group [$block getGroups] {
    set insts [$group getInsts]
    set xs [lmap inst $insts { expr {[lindex [$inst getLocation] 0] / double($dbu)} }]
    set ys [lmap inst $insts { expr {[lindex [$inst getLocation] 1] / double($dbu)} }]
    puts $group_report [format "%-45s %4d cells  x %.1f to %.1f  y %.1f to %.1f" [$group getName] [llength $insts] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $group_report

# Cell boxes for the density map
set dump [open $out/place_density.json w]
puts $dump "{\"core\": \[[expr {[$core xMin] / double($dbu)}], [expr {[$core yMin] / double($dbu)}],\
    [expr {[$core xMax] / double($dbu)}], [expr {[$core yMax] / double($dbu)}]\],"
puts $dump "\"rows\": \[[join [lmap row [$block getRows] {
    set box [$row getBBox]
    format {[%d, %d, %d, %d]} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}] {, }]\],"
puts $dump "\"blockages\": \[[join [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    format {[%d, %d, %d, %d]} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}] {, }]\],"
puts $dump "\"dbu\": $dbu,"
puts $dump "\"cells\": \[[join [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    format {[%d, %d, %d, %d]} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}] {, }]\]}"
close $dump

write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $out/4_place.v

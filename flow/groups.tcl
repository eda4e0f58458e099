# Placement groups held at their pins

set group_halo 10.0
set group_depth 24.0
set row_height 2.72

proc microns {value} { expr {$value * double($::dbu)} }

proc is_flop {inst} {
    string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]
}

# Flops whose D pin sits on the net, straight or behind one buffer
proc flops_loading {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} { lappend found {*}[flops_loading $next] }
        }
    }
    return $found
}

# The flop that drives the net, straight or through one buffer
proc flop_driving {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} { return $inst }
        if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            set previous [[$inst findITerm A] getNet]
            if {$previous ne "NULL"} { return [flop_driving $previous] }
        }
    }
    return ""
}

# Logic that only feeds the given flops, up to a few levels back
proc private_cone {flops levels} {
    set members [dict create]
    foreach flop $flops { dict set members [$flop getName] 1 }
    set frontier $flops
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    if {[dict exists $members [$cell getName]] || [is_flop $cell] || [[$cell getMaster] isBlock]} continue
                    set private 1
                    foreach output [$cell getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        foreach reader [[$output getNet] getITerms] {
                            if {[$reader isInputSignal] && ![dict exists $members [[$reader getInst] getName]]} {
                                set private 0
                            }
                        }
                        if {[llength [[$output getNet] getBTerms]]} { set private 0 }
                    }
                    if {$private} {
                        dict set members [$cell getName] 1
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    return [lmap name [dict keys $members] { $::block findInst $name }]
}

proc make_group {name box insts} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round([microns $x0])}] [expr {round([microns $y0])}] \
        [expr {round([microns $x1])}] [expr {round([microns $y1])}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "groups: %-40s %4d cells in {%.1f %.1f %.1f %.1f}" $name [llength $insts] {*}$box]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# SRAM data groups
set data_group_fill 0.5
set data_group_reserve 250.0
set data_group_margin 20.0
# Read data leaves after the falling edge, so its capture flops stand at the pins. The write-data
# register and the logic private to it stand beside them, with room for the change order.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set capture {}
    set write {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match dout0* $pin]} { lappend capture {*}[flops_loading $net] }
        if {[string match din0* $pin]} {
            set flop [flop_driving $net]
            if {$flop ne ""} { lappend write $flop }
        }
    }
    set members [lsort -unique [concat $capture [private_cone [lsort -unique $write] 6]]]
    if {![llength $members]} continue
    set box [$inst getBBox]
    set x0 1e12
    set x1 -1e12
    foreach iterm [$inst getITerms] {
        if {![regexp {^d(in|out)0} [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        set x0 [expr {min($x0, [$pin_box xMin] / double($dbu) - $data_group_margin)}]
        set x1 [expr {max($x1, [$pin_box xMax] / double($dbu) + $data_group_margin)}]
    }
    set x0 [expr {max($x0, [$box xMin] / double($dbu))}]
    set x1 [expr {min($x1, [$box xMax] / double($dbu))}]

    # Group region
    # Other cells stay out of a group's region, so it spans only the data pins and holds its
    # members at half fill, with room for the change order's cells. The rest of the face
    # serves the channel.
    set area $data_group_reserve
    foreach member $members {
        set master [$member getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set rows [expr {max(2, int(ceil($area / $data_group_fill / ($x1 - $x0) / $row_height)))}]
    set depth [expr {$rows * $row_height}]
    if {[$inst getOrient] in {R0 MY}} {
        set y1 [expr {[$box yMin] / double($dbu) - $group_halo}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [expr {[$box yMax] / double($dbu) + $group_halo}]
        set y1 [expr {$y0 + $depth}]
    }
    make_group "[regsub -all {\W+} [$inst getName] _]_data" [list $x0 $y0 $x1 $y1] $members
}

# Bus pipe stages at the west and east pins
set first {}
set second {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match bus_in* [$bterm getName]]} { lappend first {*}[flops_loading $net] }
    if {[string match bus_out* [$bterm getName]]} {
        set flop [flop_driving $net]
        if {$flop ne ""} { lappend second $flop }
    }
}
set low 1e12
set high -1e12
foreach bterm [$block getBTerms] {
    if {![string match bus_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set low [expr {min($low, [$box yMin] / double($dbu))}]
    set high [expr {max($high, [$box yMax] / double($dbu))}]
}
make_group bus_pipe_first [list $core_x0 $low [expr {$core_x0 + $group_depth}] $high] [lsort -unique $first]
make_group bus_pipe_second [list [expr {$core_x1 - $group_depth}] $low $core_x1 $high] [lsort -unique $second]

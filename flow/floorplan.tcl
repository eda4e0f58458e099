# Floorplan of uplink_sync

source $::env(FLOW_DIR)/load.tcl

set halo 10.0

# Facts for the planner
# Flops count at the area of their scan twin, since every one of them is swapped after this stage.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            [$inst getName] [$master getName] [expr {[$master getWidth] / double($dbu)}] \
            [expr {[$master getHeight] / double($dbu)}]]
        continue
    }
    if {[regsub {__df} [$master getName] {__sdf} twin] && [$db findMaster $twin] ne "NULL"} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set ports {}
set widths [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    if {![dict exists $widths $base]} { lappend ports [list $base [$bterm getIoType] [expr {$base ne $name}]] }
    dict incr widths $base
}
set port_text [lmap port $ports {
    lassign $port base direction bus
    format {{"name": "%s", "direction": "%s", "width": %d, "bus": %s}} $base $direction \
        [dict get $widths $base] [expr {$bus ? "true" : "false"}]
}]
set facts [open $out/floorplan_facts.json w]
puts $facts [format {{"cell_area": %.3f, "macros": [%s], "ports": [%s]}} $cell_area [join $macros ", "] [join $port_text ", "]]
close $facts

# Outline and macro rows
exec python3 $::env(FLOW_DIR)/floorplan.py $out/floorplan_facts.json $out/floorplan_plan.tcl $out/floorplan.json >@ stdout
source $out/floorplan_plan.tcl
source $::env(PLATFORM_DIR)/make_tracks.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows, taps and the keep-out ring
# Rows stop 10 um from every macro, so the ring holds no cells at all; the address inverters stand
# in the first row outside it.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# Channel mouths
# The gaps between neighbouring macros get a soft blockage, so global placement does not pack
# them with logic that then overflows the routes where they open onto the channel.
foreach gap $channel_gaps {
    create_blockage -region $gap -soft
}

# Address inverters and clock gates at their macro pins
# Each size-16 inverter drives one addr0 pin, whose 40 ps slew limit holds only over a short wire.
# Each SRAM's clock gate stands at its clk0 pin, so that the gated clock is a stub and the tree
# balances the gate's input with the registers.
set row_height 2.72
set site_width 0.46
set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
    }
    return 0
}
set farthest 0.0
set placed_inverters 0
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        sky130_fd_sc_hd__inv_16 { lassign {Y addr0*} output_name pin_pattern }
        sky130_fd_sc_hd__sdlclkp_* { lassign {GCLK clk0} output_name pin_pattern }
        default continue
    }
    set net [[$inst findITerm $output_name] getNet]
    if {$net eq "NULL"} continue
    set pin ""
    foreach load [$net getITerms] {
        if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]
            && [string match $pin_pattern [[$load getMTerm] getName]]} { set pin $load }
    }
    if {$pin eq ""} continue
    set pin_box [$pin getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $py) > 20 * $dbu} continue
        set step [expr {round($site_width * $dbu)}]
        for {set x [$row_box xMin]} {$x + $width <= [$row_box xMax]} {incr x $step} {
            set dx [expr {max(0, max($x - $px, $px - $x - $width))}]
            set dy [expr {max(0, max([$row_box yMin] - $py, $py - [$row_box yMin] - $height))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance > 20 * $dbu} continue
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            set box [list $x [$row_box yMin] [expr {$x + $width}] [expr {[$row_box yMin] + $height}]]
            if {[overlaps $box $taken]} continue
            set best [list $distance $x [$row_box yMin] [$row getOrient] $box]
        }
    }
    if {$best eq ""} {
        error "floorplan: no free site within 20 um of [$pin getName]"
    }
    lassign $best distance x y orient box
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend taken $box
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    incr placed_inverters
}
puts "floorplan: $placed_inverters address inverters and clock gates placed, the farthest edge [format %.1f $farthest] um from its pin"

# Clock gates stay as instantiated
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# Pins by side
exec python3 $::env(FLOW_DIR)/pins.py $out/floorplan.json $out/floorplan_pins.tcl >@ stdout
source $out/floorplan_pins.tcl

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

# Reach of the side-face address pins
# Each gap that a macro's control face looks onto needs rows, taps and a met4 strap of each net.
proc strap_spans {block net_name layer dbu} {
    set spans {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
            lappend spans [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $spans
}
set vdd_straps [strap_spans $block VDD met4 $dbu]
set vss_straps [strap_spans $block VSS met4 $dbu]
set report [open $out/floorplan_reach.rpt w]
set unreachable 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set facing_east [expr {$orient in {MY R180}}]
    if {$facing_east} {
        set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + 30 * $dbu}] [$box yMax]]
    } else {
        set zone [list [expr {[$box xMin] - 30 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set rows 0
    foreach row [$block getRows] {
        set rb [$row getBBox]
        if {[overlaps [list [$rb xMin] [$rb yMin] [$rb xMax] [$rb yMax]] [list $zone]]} { incr rows }
    }
    set taps 0
    foreach tap [$block getInsts] {
        if {[[$tap getMaster] getType] ne "CORE_WELLTAP"} continue
        set tb [$tap getBBox]
        if {[overlaps [list [$tb xMin] [$tb yMin] [$tb xMax] [$tb yMax]] [list $zone]]} { incr taps }
    }
    set vdd [llength [lmap s $vdd_straps { if {[overlaps $s [list $zone]]} { set s } else continue }]]
    set vss [llength [lmap s $vss_straps { if {[overlaps $s [list $zone]]} { set s } else continue }]]
    set ok [expr {$rows > 0 && $taps > 0 && $vdd > 0 && $vss > 0}]
    if {!$ok} { incr unreachable }
    puts $report [format "%-45s %-5s rows %3d taps %3d met4 VDD %d VSS %d %s" [$inst getName] \
        [expr {$facing_east ? "east" : "west"}] $rows $taps $vdd $vss [expr {$ok ? "" : "UNREACHABLE"}]]
}
close $report
if {$unreachable} {
    error "floorplan: $unreachable control gaps lack rows, taps or straps (floorplan_reach.rpt)"
}

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def

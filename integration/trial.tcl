# Integration trial: the block as a hard macro in a wrapper die, routed out to the wrapper's pins

set_thread_count $::env(THREADS)
set out $::env(TRIAL_DIR)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst $::env(INSTANCE)]
set master [$macro getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# Die and block
# The margin is a common multiple of the met1 to met4 pitches (0.34, 0.46, 0.68 and 0.92 um), so
# the block's pins stay on the wrapper's tracks.
set margin 156.4
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10.12 10.88 [expr {$die_width - 10.12}] [expr {$die_height - 10.88}]] -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl
place_macro -macro_name $::env(INSTANCE) -location [list $margin $margin] -orientation R0 -exact
$macro setPlacementStatus FIRM

# Wrapper pins on the block's sides
source $::env(PIN_SIDES)
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20

# Routing on met1 to met4
# The wrapper's ports have no driver, so each net would count as a floating gate on a long wire.
# Antenna repair is left out for that reason, since the chip's own drivers protect these nets.
set_routing_layers -signal met1-met4
global_route -guide_file $out/route.guide
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -skip_antennas
write_def $out/wrapper.def

# Opens by metal alone
source $::env(WIRING_CHECK_TCL)

# Pins reached, and metal inside the block
# A block pin counts as reached when its net holds exactly one wrapper pin and the net's wire has
# metal on both pins' shapes. Inside the block's outline a wire may only lie on its own block pin.
proc wire_boxes {wire} {
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            # A via counts on both its metals with its whole extent.
            set via [$shape getTechVia]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

proc touches {boxes pin} {
    lassign $pin layer x0 y0 x1 y1
    foreach box $boxes {
        lassign $box box_layer bx0 by0 bx1 by1
        if {$box_layer eq $layer && $bx0 <= $x1 && $x0 <= $bx1 && $by0 <= $y1 && $y0 <= $by1} { return 1 }
    }
    return 0
}

proc inside {box outer} {
    lassign $box layer x0 y0 x1 y1
    lassign $outer outer_layer ox0 oy0 ox1 oy1
    expr {($outer_layer eq "" || $outer_layer eq $layer) && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}

set outline [$macro getBBox]
set outline [list "" [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
set report [open $out/pins.rpt w]
set pins 0
set reached 0
set intrusions 0
foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr pins
    set name [$mterm getName]
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    set block_pin [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set net [$iterm getNet]
    set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
    if {$net eq "NULL"} {
        set status "no net"
    } elseif {[llength $bterms] != 1} {
        set status "[llength $bterms] wrapper pins"
    } elseif {$wire eq "NULL"} {
        set status "no wire"
    } else {
        set boxes [wire_boxes $wire]
        set pin_box [lindex [[lindex [[lindex $bterms 0] getBPins] 0] getBoxes] 0]
        set wrapper_pin [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        if {![touches $boxes $block_pin]} {
            set status "wire misses the block pin"
        } elseif {![touches $boxes $wrapper_pin]} {
            set status "wire misses the wrapper pin"
        } else {
            set status reached
            incr reached
        }
        foreach wire_box $boxes {
            lassign $wire_box layer x0 y0 x1 y1
            lassign $outline _ ox0 oy0 ox1 oy1
            set clipped [list $layer [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
            if {[lindex $clipped 1] >= [lindex $clipped 3] || [lindex $clipped 2] >= [lindex $clipped 4]} continue
            if {![inside $clipped $block_pin]} {
                incr intrusions
                puts $report "intrusion $name $clipped"
            }
        }
    }
    puts $report [format "%-20s %-5s %s" $name [lindex $block_pin 0] $status]
}
puts $report "pins reached: $reached of $pins"
puts $report "wire inside the block beyond its pins: $intrusions shapes"
puts $report "wiring faults: $wiring_faults"
close $report
puts "trial: pins reached: $reached of $pins, wire inside the block beyond its pins: $intrusions shapes, wiring faults: $wiring_faults"

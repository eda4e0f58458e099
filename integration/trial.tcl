# Integration trial: the block as a hard macro in a wrapper die with a supply ring, routed out to the wrapper's pins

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

# Supply ring
# The block's supply pins are found by their use, and the wrapper's nets take the same names. The
# ring runs 10 um outside the block, 20 um wide on met4 at the west and east and on met5 at the
# south and north. pdngen then warns that the block's pins are cut off from it, which the joints
# below mend.
foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
        POWER { set power [$mterm getName] }
        GROUND { set ground [$mterm getName] }
    }
}
add_global_connection -net $power -inst_pattern "^$::env(INSTANCE)\$" -pin_pattern "^$power\$" -power
add_global_connection -net $ground -inst_pattern "^$::env(INSTANCE)\$" -pin_pattern "^$ground\$" -ground
set_voltage_domain -name Core -power $power -ground $ground
define_pdn_grid -name block_ring -macro -instances "^$::env(INSTANCE)\$"
add_pdn_ring -grid block_ring -layers {met4 met5} -widths 20.0 -spacings 2.0 -core_offsets 10.0 -add_connect
pdngen

# Joints from the ring onto the strap ends
# The grid generator keeps its straps a spacing and a strap width away from every block pin, so
# it cannot reach the straps. Each end square of a strap gets a met5 wire from the ring's met4
# side instead, which overlaps the whole square, with a via array onto the ring. A joint that
# would come within met5 spacing of the block's met5 obstructions is left out and reported.
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer met5]
set ring_layer [$tech findLayer met4]
set spacing [$strap_layer getSpacing]
set transform [$macro getTransform]
set block_box [$macro getBBox]

proc placed {transform box} {
    set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $strap_layer} {
        lappend obstructions [placed $transform $box]
    }
}

set rule [$tech findViaGenerateRule M4M5_PR]
for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set layer [$layer_rule getLayer]
    if {[$layer getType] eq "CUT"} {
        set cut_layer $layer
        set cut [[$layer_rule getRect] dx]
        set cut_pitch [lindex [$layer_rule getSpacing] 0]
    } elseif {$layer eq $ring_layer} {
        set bottom_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
    } else {
        set top_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
    }
}

proc joint_via {block rule layers cut cut_pitch enclosures rows columns} {
    set name joint_via_${rows}x$columns
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    lassign $layers bottom_layer cut_layer top_layer
    lassign $enclosures bottom_enclosure top_enclosure
    set via [odb::dbVia_create $block $name]
    set parameters [odb::new_dbViaParams]
    $parameters setBottomLayer $bottom_layer
    $parameters setCutLayer $cut_layer
    $parameters setTopLayer $top_layer
    $parameters setXCutSize $cut
    $parameters setYCutSize $cut
    $parameters setXCutSpacing [expr {$cut_pitch - $cut}]
    $parameters setYCutSpacing [expr {$cut_pitch - $cut}]
    $parameters setXBottomEnclosure $bottom_enclosure
    $parameters setYBottomEnclosure $bottom_enclosure
    $parameters setXTopEnclosure $top_enclosure
    $parameters setYTopEnclosure $top_enclosure
    $parameters setNumCutRows $rows
    $parameters setNumCutCols $columns
    $via setViaGenerateRule $rule
    $via setViaParams $parameters
    return $via
}

# Each strap that crosses the block from west to east has an end square at either edge.
set ends {}
foreach net_name [list $power $ground] {
    set net [$block findNet $net_name]
    set sides {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $ring_layer && [$sbox getWireShapeType] eq "RING"} {
                lappend sides [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
    set sides [lsort -integer -index 0 $sides]
    if {[llength $sides] != 2} {
        error "trial: the ring of $net_name has [llength $sides] sides on [$ring_layer getName], expected 2"
    }
    set straps {}
    set squares {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $strap_layer} continue
            set shape [placed $transform $box]
            lassign $shape x0 y0 x1 y1
            if {$x0 == [$block_box xMin] && $x1 == [$block_box xMax]} {
                lappend straps $shape
            } elseif {$x1 - $x0 <= $y1 - $y0} {
                lappend squares $shape
            }
        }
    }
    set joints [odb::dbSWire_create $net ROUTED]
    foreach strap [lsort -unique $straps] {
        lassign $strap _ y0 _ y1
        set y [format %.2f [expr {(($y0 + $y1) / 2 - [$block_box yMin]) / double($dbu)}]]
        foreach side {west east} ring_side $sides edge [list [$block_box xMin] [$block_box xMax]] {
            set square {}
            foreach candidate $squares {
                lassign $candidate x0 square_y0 x1 square_y1
                if {$square_y0 == $y0 && $square_y1 == $y1 && ($x0 == $edge || $x1 == $edge)} {
                    set square $candidate
                }
            }
            if {$square eq ""} {
                lappend ends [list $net_name $side $y {} "no end square"]
                continue
            }
            lassign $square x0 y0 x1 y1
            lassign $ring_side ring_x0 ring_x1
            set joint [expr {$side eq "west" ? [list $ring_x0 $y0 $x1 $y1] : [list $x0 $y0 $ring_x1 $y1]}]
            lassign $joint jx0 jy0 jx1 jy1
            set blocked 0
            foreach obstruction $obstructions {
                lassign $obstruction ox0 oy0 ox1 oy1
                if {max($ox0 - $jx1, $jx0 - $ox1, $oy0 - $jy1, $jy0 - $oy1) < $spacing} {
                    set blocked 1
                }
            }
            if {$blocked} {
                lappend ends [list $net_name $side $y $square "obstructed on [$strap_layer getName]"]
                continue
            }
            lappend ends [list $net_name $side $y $square drawn]
            odb::dbSBox_create $joints $strap_layer $jx0 $jy0 $jx1 $jy1 STRIPE
            set columns [expr {($ring_x1 - $ring_x0 - 2 * $bottom_enclosure - $cut) / $cut_pitch + 1}]
            set rows [expr {($y1 - $y0 - 2 * $top_enclosure - $cut) / $cut_pitch + 1}]
            set via [joint_via $block $rule [list $ring_layer $cut_layer $strap_layer] $cut $cut_pitch \
                [list $bottom_enclosure $top_enclosure] $rows $columns]
            odb::dbSBox_create $joints $via [expr {($ring_x0 + $ring_x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
    }
}
puts "trial: [llength [lsearch -all -index end $ends drawn]] joints drawn onto [llength $ends] strap ends"

# Wrapper supply pins at the ring's corners
# The chip is taken to feed each ring at its four corners, and the drop is counted from there.
foreach net_name [list $power $ground] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getWireShapeType] eq "RING"} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $strap_layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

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

# Supply checks
set supply_report [open $out/supply.rpt w]

# Grid connectivity
# check_power_grid stops the script on a fault, so its verdict is caught and reported.
foreach net_name [list $power $ground] {
    if {[catch {check_power_grid -net $net_name -error_file $out/power_grid_$net_name.rpt} message]} {
        puts $supply_report "power grid $net_name: faults ($message), see power_grid_$net_name.rpt"
    } else {
        puts $supply_report "power grid $net_name: no unconnected node"
    }
}

# Strap ends reached
# The supply wires of a net are grouped by overlap on a shared metal, a via counting on both its
# metals. An end is reached when a wire in the ring's group overlaps its end square by some area.
proc supply_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            lappend boxes [list $layers [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
        }
    }
    return $boxes
}

proc group_of {groups index} {
    while {[lindex $groups $index] != $index} {
        set index [lindex $groups $index]
    }
    return $index
}

set reached_ends {}
foreach net_name [list $power $ground] {
    set boxes [supply_boxes [$block findNet $net_name]]
    set groups {}
    for {set index 0} {$index < [llength $boxes]} {incr index} {
        lappend groups $index
    }
    for {set first 0} {$first < [llength $boxes]} {incr first} {
        lassign [lindex $boxes $first] layers ax0 ay0 ax1 ay1
        for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
            lassign [lindex $boxes $second] other_layers bx0 by0 bx1 by1
            if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
            set shared 0
            foreach layer $layers {
                if {$layer in $other_layers} {
                    set shared 1
                }
            }
            if {!$shared} continue
            lset groups [group_of $groups $first] [group_of $groups $second]
        }
    }
    set ring_groups {}
    for {set index 0} {$index < [llength $boxes]} {incr index} {
        if {[lindex $boxes $index end] eq "RING"} {
            lappend ring_groups [group_of $groups $index]
        }
    }
    if {[llength [lsort -unique $ring_groups]] != 1} {
        puts $supply_report "ring $net_name: [llength [lsort -unique $ring_groups]] separate parts"
    }
    foreach end $ends {
        lassign $end end_net side y square drawing
        if {$end_net ne $net_name} continue
        set status [expr {$drawing eq "drawn" ? "cut off from the ring" : $drawing}]
        lassign $square x0 y0 x1 y1
        for {set index 0} {$index < [llength $boxes] && $square ne ""} {incr index} {
            lassign [lindex $boxes $index] layers bx0 by0 bx1 by1
            if {[$strap_layer getName] ni $layers || [group_of $groups $index] ni $ring_groups} continue
            if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
                set status reached
                lappend reached_ends $end
                break
            }
        }
        puts $supply_report [format "%-4s %-5s %8s  %s" $net_name $side $y $status]
    }
}
puts $supply_report "strap ends reached: [llength $reached_ends] of [llength $ends]"
puts "trial: strap ends reached: [llength $reached_ends] of [llength $ends]"

# Supply network for the drop
# Each supply wire is cut at its vias, feeds and end squares, and each piece counts its length
# over its width in squares of its metal. The technology LEF gives via4 no resistance, so the
# kit's 0.38 ohm a cut is taken, as in the extraction of the views. The block's current of a
# rail is drawn equally at every end square reached.
[$tech findLayer via4] setResistance 0.38

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc on_wire {wire layer x y} {
    expr {[$wire getTechLayer] eq $layer && [$wire xMin] <= $x && $x <= [$wire xMax]
          && [$wire yMin] <= $y && $y <= [$wire yMax]}
}

proc along {wire x y} {
    expr {[$wire getDX] >= [$wire getDY] ? $x : $y}
}

foreach net_name [list $power $ground] {
    set net [$block findNet $net_name]
    set wires {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lappend vias $sbox
            } else {
                lappend wires $sbox
            }
        }
    }
    set network [open $out/supply_network_$net_name.tsv w]
    set points {}
    foreach wire $wires {
        lappend points {}
    }

    # Vias, each a node of its own joined to the wires of both its metals
    set via_index 0
    foreach via $vias {
        if {[$via getBlockVia] eq "NULL"} {
            error "trial: a via of $net_name at [centre $via] has no cut array to count"
        }
        set parameters [[$via getBlockVia] getViaParams]
        set ohms [expr {[[$parameters getCutLayer] getResistance]
                        / ([$parameters getNumCutRows] * [$parameters getNumCutCols])}]
        lassign [centre $via] x y
        foreach {layer via_ohms} [list [$parameters getBottomLayer] $ohms [$parameters getTopLayer] 0.0] {
            for {set index 0} {$index < [llength $wires]} {incr index} {
                set wire [lindex $wires $index]
                if {![on_wire $wire $layer $x $y]} continue
                set position [along $wire $x $y]
                lset points $index [concat [lindex $points $index] $position]
                puts $network [format "resistor\tw%d:%d\tv%d\t%.6g" $index $position $via_index $via_ohms]
            }
        }
        incr via_index
    }

    # Feeds at the wrapper's supply pins, sinks at the end squares
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [centre $box] x y
            for {set index 0} {$index < [llength $wires]} {incr index} {
                set wire [lindex $wires $index]
                if {![on_wire $wire [$box getTechLayer] $x $y]} continue
                set position [along $wire $x $y]
                lset points $index [concat [lindex $points $index] $position]
                puts $network [format "feed\tw%d:%d" $index $position]
            }
        }
    }
    foreach end $reached_ends {
        lassign $end end_net side y square
        lassign $square x0 y0 x1 y1
        if {$end_net ne $net_name} continue
        set x [expr {($x0 + $x1) / 2}]
        set y_centre [expr {($y0 + $y1) / 2}]
        for {set index 0} {$index < [llength $wires]} {incr index} {
            set wire [lindex $wires $index]
            if {![on_wire $wire $strap_layer $x $y_centre]} continue
            set position [along $wire $x $y_centre]
            lset points $index [concat [lindex $points $index] $position]
            puts $network [format "sink\tw%d:%d\t%s %s %s" $index $position $net_name $side $y]
            break
        }
    }

    # Wire pieces between the points
    for {set index 0} {$index < [llength $wires]} {incr index} {
        set wire [lindex $wires $index]
        set ohms_per_unit [expr {[[$wire getTechLayer] getResistance] / min([$wire getDX], [$wire getDY])}]
        set positions [lsort -integer -unique [lindex $points $index]]
        foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
            puts $network [format "resistor\tw%d:%d\tw%d:%d\t%.6g" $index $first $index $second \
                [expr {($second - $first) * $ohms_per_unit}]]
        }
    }
    close $network
}

# Router's check of the whole wrapper
# The check keeps its violations under the marker category DRC, beside those of the grid checks.
drt::check_drc -output_file $out/wrapper_drc.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    error "trial: the router's check left no DRC markers to count"
}
puts $supply_report "wrapper DRC violations: [$category getMarkerCount]"
close $supply_report

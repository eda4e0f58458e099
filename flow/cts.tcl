# Clock trees, timing repair at both corners and legal placement

# Corners
# Setup is repaired at the slow corner and hold at the fast one in the same session. The SRAMs have a
# typical view only, so the same flow copy of it serves both corners.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
source $::env(FLOW_DIR)/load.tcl

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
# conb_1 and and2_0 break npc.2 where they abut some cells, so each keeps a free site on both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

proc report_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach check {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        }
        puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner {*}$figures]
    }
}

# Scan enable
# The enable reaches every scan flop and every clock gate, so it must arrive through a buffer tree.
set scan_enable [$block findNet scan_en]
set direct_loads [llength [$scan_enable getITerms]]
if {$direct_loads > 32} {
    estimate_parasitics -placement
    repair_design
    set direct_loads [llength [$scan_enable getITerms]]
    if {$direct_loads > 32} {
        error "cts: scan_en still drives $direct_loads pins without buffers"
    }
}
puts "cts: scan_en port drives $direct_loads pins"

# Port buffers
# Sign-off wants a buffer at every port that switches, and the port registers that stand next to
# their pins would otherwise drive the outputs themselves.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The clock gates on the scan_en port's net are dont-touch, so buffer_ports leaves that port
# without a buffer (RSZ-0085). Every load of the port moves behind one buffer, which is kept.
set port_loads {}
set held {}
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    lappend port_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$inst isDoNotTouch]} {
        lappend held [get_cells [$inst getName]]
        unset_dont_touch [get_cells [$inst getName]]
    }
}
if {[llength $port_loads]} {
    set bterm_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $port_loads \
        -location [list [expr {[$bterm_box xMin] / double($dbu)}] [expr {[$bterm_box yMin] / double($dbu)}]] \
        -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
    set_dont_touch [concat [list $buffer] $held]
}
puts "cts: scan_en port buffered in front of [llength $port_loads] pins, [llength $held] of them on dont-touch cells"

# Scan input buffers
# The first flop of a chain stands in the channel, 400 to 700 um from its pin at the foot of a gap,
# and repair had sized its port buffer down to a clkbuf_2 that took 0.8 ns over that wire. These
# buffers are size 16 and kept at that size.
set scan_input_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} continue
        $buffer swapMaster [$db findMaster sky130_fd_sc_hd__buf_16]
        $buffer setDoNotTouch 1
        incr scan_input_buffers
    }
}
puts "cts: $scan_input_buffers scan input buffers of size 16"

# SRAM address drivers
# The kit's SRAMs allow 40 ps of slew on addr0, and the size-16 inverter at each pin comes near
# that only with a sharp input. Each inverter therefore gets a buffer of its own right beside it,
# so that the long wire from the channel ends at that buffer and not at the inverter.
set address_buffers 0
foreach inst [$block getInsts] {
    if {![string match *.u_address_inverter [$inst getName]]} continue
    lassign [$inst getLocation] x y
    unset_dont_touch [get_cells [$inst getName]]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 \
        -load_pins [get_pins [$inst getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name address_driver]
    set_dont_touch [list $buffer [get_cells [$inst getName]]]
    incr address_buffers
}

# SRAM data and control drivers
# The SRAMs are characterized for input slews up to 40 ps, and their data and control pins sit at
# the end of long nets that reach 1 ns at the slow corner. A size-8 buffer beside each switching
# pin holds it under 0.1 ns for any input slew within the cells' 1.5 ns limit. Its output net is
# kept from repair too, or hold repair puts a small buffer between the driver and the pin.
set input_drivers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^(din0|wmask0)\[\d+\]$|^(csb0|web0)$} $pin_name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
            -load_pins [get_pins "[$inst getName]/$pin_name"] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name sram_input_driver -net_name sram_input]
        set_dont_touch $buffer
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setDoNotTouch 1
        incr input_drivers
    }
}
detailed_placement
puts "cts: $address_buffers address inverters get a driver beside them, $input_drivers data and control pins a driver of their own"

# Clock trees
# The skew bound and the slew aim are options of the installed tree builder, given in CTS_ARGS.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    {*}$tree_options

# Small clocks
# The tree builder can leave a clock of a few registers driven straight from its port, and sign-off
# then finds no tree. Such a clock gets one root buffer.
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set buffered 0
    foreach load [$net getITerms] {
        if {[regexp {__clk(buf|inv)_} [[[$load getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] \
            -buffer_name [get_name $clock]_root
        puts "cts: [get_name $clock] had no tree, root buffer added"
    }
}

detailed_placement

# Port budgets after the tree
# The flow SDC counts port delays from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chain ends
# The scan port budgets count from the mean clock arrival, and a chain's first and last flops can
# sit on leaves that come several hundred picoseconds early or late against it. Each core chain
# now starts and ends on the flop, among its first and last 24, whose clock comes nearest the mean.
proc scan_predecessor {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master]} {
            if {$inversions % 2} { error "cts: an odd count of inverters stands before [$net getName]" }
            return $driver
        }
        if {[regexp {__(clk)?inv_|__bufinv_} $master]} {
            incr inversions
        } elseif {![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_} $master]} {
            error "cts: [$driver getName] ($master) stands in a scan link"
        }
        set net [[$driver findITerm A] getNet]
    }
}
proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}
set arrivals {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[get_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "clk"} continue
    lappend arrivals [clock_arrival $inst]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set chain_ends 0
for {set index 0} {$index < 16} {incr index} {
    set chain {}
    set inputs {}
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    while {[set flop [scan_predecessor $net]] ne ""} {
        set chain [linsert $chain 0 $flop]
        set net [[$flop findITerm SCD] getNet]
        set inputs [linsert $inputs 0 $net]
    }
    if {[llength $chain] < 100} { error "cts: scan chain $index has only [llength $chain] flops" }
    set length [llength $chain]

    # the pin that leads from the last flop towards the scan output
    set tail_net [[[lindex $chain end] findITerm Q] getNet]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    # The path may move only where it serves the scan output alone.
    set output_pin ""
    set dedicated 1
    while {$output_pin eq ""} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} { set dedicated 0 }
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq [lindex $chain end]} { error "cts: scan chain $index drives its output without a buffer" }
        set output_pin [$driver findITerm A]
        set net [$output_pin getNet]
        if {$net ne $tail_net} { set output_pin "" }
    }

    # first flop
    set best 0
    for {set position 1} {$position < 24} {incr position} {
        if {abs([clock_arrival [lindex $chain $position]] - $mean_arrival) < abs([clock_arrival [lindex $chain $best]] - $mean_arrival)} {
            set best $position
        }
    }
    if {$best > 0} {
        [[lindex $chain $best] findITerm SCD] connect [lindex $inputs 0]
        [[lindex $chain 0] findITerm SCD] connect [lindex $inputs [expr {$best + 1}]]
        [[lindex $chain [expr {$best + 1}]] findITerm SCD] connect [lindex $inputs $best]
        set chain [concat [list [lindex $chain $best]] [lreplace $chain $best $best]]
        set inputs [concat [list [lindex $inputs 0]] [lindex $inputs [expr {$best + 1}]] \
            [lrange $inputs 1 $best] [lrange $inputs [expr {$best + 2}] end]]
        incr chain_ends
    }

    # last flop, never the first stage of a synchronizer
    set last [expr {$length - 1}]
    set best $last
    for {set position [expr {$length - 24}]} {$position < $last} {incr position} {
        set flop [lindex $chain $position]
        if {[string match *first_stage_q* [$flop getName]]} continue
        if {abs([clock_arrival $flop] - $mean_arrival) < abs([clock_arrival [lindex $chain $best]] - $mean_arrival)} {
            set best $position
        }
    }
    if {$best < $last && $dedicated} {
        [[lindex $chain [expr {$best + 1}]] findITerm SCD] connect [lindex $inputs $best]
        [[lindex $chain $best] findITerm SCD] connect $tail_net
        $output_pin connect [lindex $inputs [expr {$best + 1}]]
        incr chain_ends
    }
}
puts [format "cts: %d scan chain ends moved to clocks near the mean arrival of %.3f ns" $chain_ends $mean_arrival]
estimate_parasitics -placement

report_clock_skew > $out/reports/cts_skew.rpt
report_slack tree

# Repair
# Wires are cut at 500 um, since the scan ports and the heads and tails of their chains can stand
# far apart across the channel and their budget leaves about 2 ns.
repair_design -max_wire_length 500
repair_timing -setup -setup_margin 0.05
report_slack setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_slack repaired
report_clock_skew >> $out/reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} \
    > $out/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $out/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_electrical.rpt

write_db $out/5_cts.odb

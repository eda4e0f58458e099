# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

# The database cannot swap masters whose pin counts differ, so each flop is rebuilt: a twin is
# made under a temporary name, takes over the nets pin by pin, and then takes the old name.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^sky130_fd_sc_hd__df} [$master getName] {sky130_fd_sc_hd__sdf} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        lappend missing [$inst getName]
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set new [odb::dbInst_create $block $twin "$name.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$new findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $new rename $name
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $new setOrient $orient
        $new setLocation [$box xMin] [$box yMin]
        $new setPlacementStatus $status
    }
    incr swapped
}
if {[llength $missing]} {
    error "scan: [llength $missing] flops have no scan twin, such as [lindex $missing 0]"
}
global_connect
puts "scan: $swapped flops swapped to scan flops"

write_db $out/2_scan.odb

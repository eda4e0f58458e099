# Routed layout, parasitics and one mode's constraints at one corner, read in the order sign-off uses

set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Parasitics
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
    error "timing session: no parasitics in $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)

# Constraints
# The port delays count from the mean clock arrival, so the SDC is read once the parasitics are in.
# The timer keeps the reduced nets that it made for those arrivals, and only a second read of the
# parasitics brings the SDC's output loads into them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# A driver without parasitics times as a bare pin load, so every one that has a load must be in the file.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    error "timing session: cannot read the parasitic annotation report"
}
set loaded_bare {}
foreach line [lrange [split $annotation \n] 1 $bare] {
    set driver [get_pins -quiet [string trim $line]]
    if {$driver eq ""} { set driver [get_ports -quiet [string trim $line]] }
    if {$driver eq ""} { error "timing session: cannot read '[string trim $line]' in the parasitic annotation report" }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded_bare [get_full_name $driver]
    }
}
if {$partial || [llength $loaded_bare]} {
    error "timing session: [llength $loaded_bare] loaded drivers and $partial partly annotated drivers lack parasitics in $::env(SPEF_FILE) ([lrange $loaded_bare 0 4])"
}

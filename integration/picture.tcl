# Pictures of the trial wrapper: the whole die, and its south-west corner with the ring and joints

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 2400 $::env(IMAGE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [[$block findInst u_block] getBBox]
set x [expr {[$outline xMin] / double($dbu)}]
set y [expr {[$outline yMin] / double($dbu)}]
save_image -area [list [expr {$x - 70}] [expr {$y - 40}] [expr {$x + 50}] [expr {$y + 80}]] -width 1200 \
    [file rootname $::env(IMAGE)]_corner.png

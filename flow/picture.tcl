# Picture of the placed design

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 2400 $::env(IMAGE)

# Parasitics of a routed layout at one corner, extracted as sign-off extracts them

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The technology LEF gives the cut layers no resistance. These are the kit's contact resistances in
# ohms, as the first extract style of its Magic technology file lists them.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Each rules file holds the model of one corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

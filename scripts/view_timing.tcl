# Liberty model of one corner, or the SDC of one mode, from the routed layout and its parasitics

source [file join [file dirname [info script]] timing_session.tcl]

if {[info exists ::env(MODEL_FILE)]} {
    write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(MODEL_FILE)
} else {
    write_sdc -no_timestamp $::env(MODE_SDC_FILE)
}

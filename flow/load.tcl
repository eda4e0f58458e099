# Libraries, design and constraints for every layout stage

set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}
read_sdc $::env(SDC_FILE)
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(STAGE_DIR)

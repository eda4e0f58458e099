# Synthesis of uplink_sync at the slow corner

set top $::env(TOP)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $::env(THREADS)

# Libraries, standard cells first for the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef -library $kit/sky130_sram_macros/lef/$macro.lef
}

# Cells kept out of the netlist
# Flops are mapped to plain D types only, so that each has a scan twin of the same footprint
# family for the swap after the floorplan.
set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)

# Register and naming rules
# Registers keep their names and polarity, so that equivalence pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# Constraints of the flow, which leave scan_en and test_mode free
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Hand-placed cells
# The address inverters and the clock gates are instantiated in the wrappers and must stay
# as written: the floorplan places each inverter at its macro pin.
set_dont_touch [get_cells -hierarchical *gen_address*.u_address_inverter]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]

synthesize -effort medium -stages $::env(STAGES)

write_netlist -flat $::env(NETLIST)
report_results > $::env(REPORTS)/synth_results.rpt
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORTS)/synth_timing.rpt
report_wns > $::env(REPORTS)/synth_wns.rpt
report_tns >> $::env(REPORTS)/synth_wns.rpt

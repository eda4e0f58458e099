# Layout constraints, with scan_en and test_mode free

set core_period 12.219
set apb_period 20.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The SRAMs have a typical view only. Their delays and checks are scaled by the standard cells'
# widest spread from tt to ss (late) and to ff (early), at every corner. The specification's
# timing section derives the factors.
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late 2.15 -cell_delay $srams
set_timing_derate -early 0.60 -cell_delay $srams
set_timing_derate -late 2.55 -cell_check $srams
set_timing_derate -early 0.50 -cell_check $srams

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ADC
set adc_inputs [get_ports {adc_strobe adc_down_i[*] adc_down_q[*] adc_load_i[*] adc_load_q[*]}]
set_input_delay {*}$core -max 4.9 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# Pass-through bus
set_input_delay {*}$core -max 6.1 [get_ports {bus_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {bus_in[*]}]
set_output_delay {*}$core -max 6.1 [get_ports {bus_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bus_out[*]}]

# Handoff
set_input_delay {*}$core -max 5.5 [get_ports handoff_strobe]
set_input_delay {*}$core -min 0.0 [get_ports handoff_strobe]
set_output_delay {*}$core -max 5.5 [get_ports {handoff_valid handoff_state[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {handoff_valid handoff_state[*]}]

# Message port
set_input_delay {*}$core -max 4.9 [get_ports {msg_valid msg_last msg_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {msg_valid msg_last msg_data[*]}]
set_output_delay {*}$core -max 4.9 [get_ports msg_ready]
set_output_delay {*}$core -min 0.0 [get_ports msg_ready]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan and test
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[16]}]
# The enables settle over several cycles of the 40 ns tester clock and reach flops of both clocks,
# so here they get three core cycles for setup; the shift mode times them at their real period.
set_max_delay [expr {3 * $core_period}] -from [get_ports {scan_en test_mode}]

# Asynchronous resets
# Both resets are asserted at once and released through a synchronizer, so their pin paths are
# only bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
# A reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The register bridge passes requests and acknowledges through synchronizers and reads the held
# address and data words only after the request has crossed. One core period bounds the
# skew between the bits of a word, in both directions.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# The same bound for the acknowledge and read data on the way back.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning at a synchronizer input.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Nor on the way back.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bank sums
# The change order puts saturation logic in front of the bank sum registers, so synthesis and
# repair keep their paths 4 ns inside the period. Its chain of spares takes about 2.8 ns, and its
# flag flop has a longer setup and, on an ungated leaf, may be clocked 0.4 ns before the gated
# flops that start these paths. Sign-off times them at the full period.
set_max_delay -ignore_clock_latency [expr {$core_period - 0.37 - 4.0}] -to [get_pins {*u_update_*sum_q*/D}]

# Scan shift mode for the Liberty models, with every port budget counted from its clock port

set core_period 40.0
set apb_period 40.0

# Clocks
# No uncertainty, because the chip's own uncertainty applies to the model's arcs.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# Mode
# The enable stays free, so that it keeps its own setup and hold arcs and the capture paths stay in.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The same scaling of the typical SRAM view as in the shift mode.
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late 2.15 -cell_delay $srams
set_timing_derate -early 0.60 -cell_delay $srams
set_timing_derate -late 2.55 -cell_check $srams

# Transition limit and loads
# No driving cell, since the model's tables already span the input slew.
set_max_transition 1.5 [current_design]
set_load 0.020 [all_outputs]

# ADC
set adc_inputs [get_ports {adc_strobe adc_down_i[*] adc_down_q[*] adc_load_i[*] adc_load_q[*]}]
set_input_delay -clock clk -max 4.9 $adc_inputs
set_input_delay -clock clk -min 0.0 $adc_inputs

# Pass-through bus
set_input_delay -clock clk -max 6.1 [get_ports {bus_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {bus_in[*]}]
set_output_delay -clock clk -max 6.1 [get_ports {bus_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {bus_out[*]}]

# Handoff
set_input_delay -clock clk -max 5.5 [get_ports handoff_strobe]
set_input_delay -clock clk -min 0.0 [get_ports handoff_strobe]
set_output_delay -clock clk -max 5.5 [get_ports {handoff_valid handoff_state[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {handoff_valid handoff_state[*]}]

# Message port
set_input_delay -clock clk -max 4.9 [get_ports {msg_valid msg_last msg_data[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {msg_valid msg_last msg_data[*]}]
set_output_delay -clock clk -max 4.9 [get_ports msg_ready]
set_output_delay -clock clk -min 0.0 [get_ports msg_ready]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay -clock pclk -max 9.0 $apb_inputs
set_input_delay -clock pclk -min 0.0 $apb_inputs
set_output_delay -clock pclk -max 9.0 $apb_outputs
set_output_delay -clock pclk -min 0.0 $apb_outputs

# Scan and test
# Chains 0 to 15 shift on clk and chain 16 on pclk. The enable reaches the flops of both.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay -clock clk -max 10.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
set_input_delay -clock pclk -max 10.0 -add_delay [get_ports scan_en]
set_input_delay -clock pclk -min 0.0 -add_delay [get_ports scan_en]
set_input_delay -clock clk -max 10.0 $core_scan_in
set_input_delay -clock clk -min 0.0 $core_scan_in
set_output_delay -clock clk -max 10.0 $core_scan_out
set_output_delay -clock clk -min 0.0 $core_scan_out
set_input_delay -clock pclk -max 10.0 [get_ports {scan_in[16]}]
set_input_delay -clock pclk -min 0.0 [get_ports {scan_in[16]}]
set_output_delay -clock pclk -max 10.0 [get_ports {scan_out[16]}]
set_output_delay -clock pclk -min 0.0 [get_ports {scan_out[16]}]

# Crossings between clk and pclk
# The bridge's synchronizers make these paths asynchronous, as in the shift mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

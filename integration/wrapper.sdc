# Trial wrapper of uplink_sync, functional mode

set core_period 12.219
set apb_period 20.0

# Clocks
# The clocks start at the wrapper's pins and reach the block over the trial's wires. The model's
# arcs count from the block's clock pins and hold its own insertion delay.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# Chip registers at the ports
# The ports are launched and captured by virtual copies of the clocks. Their latency stands for
# the chip's own clock tree, which the timing session sets.
create_clock -name clk_chip -period $core_period
create_clock -name pclk_chip -period $apb_period
set_clock_groups -asynchronous -group {clk clk_chip} -group {pclk pclk_chip}

# Uncertainty
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_input_transition 0.1 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# A quarter of each period is left outside the wrapper on every port, which is less than the
# block's own budgets, so the slack shows the models and the trial's wires rather than the chip.
set core_budget [expr {0.25 * $core_period}]
set apb_budget [expr {0.25 * $apb_period}]

# Core ports, chains 0 to 15 among them
set core_inputs [get_ports {adc_strobe adc_down_i[*] adc_down_q[*] adc_load_i[*] adc_load_q[*] bus_in[*]
                            handoff_strobe msg_valid msg_last msg_data[*] rst_n}]
set core_outputs [get_ports {bus_out[*] handoff_valid handoff_state[*] msg_ready}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk_chip -max $core_budget $core_inputs
set_input_delay -clock clk_chip -min 0.0 $core_inputs
set_output_delay -clock clk_chip -max $core_budget $core_outputs
set_output_delay -clock clk_chip -min 0.0 $core_outputs

# APB ports and chain 16
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[16]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[16]}]
set_input_delay -clock pclk_chip -max $apb_budget $apb_inputs
set_input_delay -clock pclk_chip -min 0.0 $apb_inputs
set_output_delay -clock pclk_chip -max $apb_budget $apb_outputs
set_output_delay -clock pclk_chip -min 0.0 $apb_outputs

# Asynchronous resets
# The block releases both resets through its own synchronizers, so a reset pin has no hold
# relation to either clock, as in the block's own constraints.
set_false_path -hold -from [get_ports {rst_n presetn}]

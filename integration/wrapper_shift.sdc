# Trial wrapper of uplink_sync, scan shift mode

set shift_period 40.0

# Clocks
# Both clocks shift at 25 MHz from the tester. They start at the wrapper's pins and reach the
# block over the trial's wires, and the shift model's arcs hold the block's own insertion delay.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# Tester registers at the ports
# Virtual copies of the clocks launch and capture the scan ports. The timing session sets their
# latency for the balanced reading.
create_clock -name clk_chip -period $shift_period
create_clock -name pclk_chip -period $shift_period
set_clock_groups -asynchronous -group {clk clk_chip} -group {pclk pclk_chip}

# Uncertainty
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode is held, and scan_en stays free, so that its own setup and hold arcs are timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_input_transition 0.1 [all_inputs]
set_load 0.020 [all_outputs]

# Scan ports
# The budgets are the block's own shift budgets of 10 ns. Chains 0 to 15 shift on clk and
# chain 16 on pclk.
set scan_budget 10.0
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk_chip -max $scan_budget $core_scan_in
set_input_delay -clock clk_chip -min 0.0 $core_scan_in
set_output_delay -clock clk_chip -max $scan_budget $core_scan_out
set_output_delay -clock clk_chip -min 0.0 $core_scan_out
set_input_delay -clock pclk_chip -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay -clock pclk_chip -min 0.0 [get_ports {scan_in[16]}]
set_output_delay -clock pclk_chip -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay -clock pclk_chip -min 0.0 [get_ports {scan_out[16]}]

# Scan enable
# The enable reaches the flops of both clocks, so it is timed against each of them.
set_input_delay -clock clk_chip -max $scan_budget [get_ports scan_en]
set_input_delay -clock clk_chip -min 0.0 [get_ports scan_en]
set_input_delay -clock pclk_chip -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay -clock pclk_chip -min 0.0 -add_delay [get_ports scan_en]

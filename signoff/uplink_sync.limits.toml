kind = "block"
kit = "sky130hd"
# A ceiling on the synthesized count, set at twice the estimate of about 38,000 cells because
# synthesis settings alone move the count by half. The size itself is held to about 38,000 by
# the block's own cell count at the first synthesis, not by this figure.
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.219
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["adc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["bus_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["handoff_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["msg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_search_ms_per_bin"
max = 43.0

[[goal]]
figure = "bench_handoff_cycles"
max = 5

[[goal]]
figure = "bench_bus_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "macro_area_um2"
min = 1829000

# Outline at RTL freeze: 464,984 um2 of standard cells at 46% of the core that the macros leave
# free, 2:1, gives a die of 2,394.76 x 1,204.96 um (2,885,592 um2). It may not grow, and it may
# shrink by at most 1%, which would put the utilization near 47%.
[[goal]]
figure = "die_area_um2"
min = 2856000
max = 2886000

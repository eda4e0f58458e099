# Settings that both revisions share

[[mode]]
name = "func"
sdc = ["constraints/uplink_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uplink_sync_shift.sdc"]

# The layout is routed against copies of the kit's SRAM LEFs in which every input pin has an
# antenna gate area of 0.06 um2, which the kit's own LEFs leave out. The simulation models are
# cycle models of the kit's views: inputs taken on the rising edge, write and read at the falling
# edge. They leave out the kit model's delays and printed messages, which took a third of the
# testbench's run time.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/uplink_sync/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/uplink_sync/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# The locked limits budget the scan ports in shift only; the functional mode times the same ports
# with the same budget, so that every port keeps a delay there too.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# The SRAM Liberty limits addr0 to 40 ps at its pins, measured from 10 to 90%. A buf_12 and an
# inv_16 placed beside each pin reach 40 to 50 ps at the slow corner in the routed layout, so no
# cell meets the limit there. The pins are held to the SDC's design limit instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*"]
reason = "no cell meets the SRAMs' 40 ps addr0 slew limit at the slow corner, even beside the pin; a buf_12 and an inv_16 there reach 40 to 50 ps"

# Port 1 of every SRAM is tied off, and its addr1 pins sit on the macros' port-1 faces, which abut
# each other across 5 um or lie against the core edge. No row is within reach there, so the tie
# nets run hundreds of microns, and ten of the pins read 0.09 to 0.23 ns of slew in the routed
# layout although they never switch.
[[timing.macro_pin]]
name = ["*u_macro/addr1*"]
reason = "tied-off port 1: the addr1 pins face the abutting port-1 faces or the core edge, with no row in reach for a tie cell, and they never switch"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.request_q", "u_regs.u_file.acknowledge_q"]
to = ["u_regs.u_file.u_request_sync.first_stage_q", "u_regs.u_apb.u_acknowledge_sync.first_stage_q"]
reason = "request and acknowledge levels of the register bridge, each through a two-flop sync_cell on the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage_q", "u_apb_reset_sync.second_stage_q"]
to = ["u_regs.u_apb.u_core_reset_sync.first_stage_q", "u_regs.u_file.u_apb_reset_sync.first_stage_q"]
modes = ["func"]
reason = "each half of the bridge takes the other domain's reset through a sync_cell on its own clock, for assertion as well as release"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.request_address_q", "u_regs.u_apb.request_write_q", "u_regs.u_apb.request_data_q"]
reason = "loaded before the request level rises and held until the acknowledge returns, so the core half reads them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.response_data_q", "u_regs.u_file.response_error_q"]
reason = "loaded before the acknowledge level rises and held until the request drops, so the APB half takes them only after the acknowledge has passed its synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each pin reset is asserted asynchronously and released through the two-flop reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pin resets straight through, and the tester holds both resets steady while it shifts and captures"

# The chip's supply ring meets the met5 straps at the west and east edges of the block, so each
# strap is fed at both of its ends. The east points lie at x = 2,370.0 um, 24.76 um inside the
# edge, and the integration notes count that length of strap into the block's share of the drop.
[power]
sources.VDD = [
    ["met5", 1.0, 32.64], ["met5", 2370.0, 32.64], ["met5", 1.0, 59.84], ["met5", 2370.0, 59.84],
    ["met5", 1.0, 87.04], ["met5", 2370.0, 87.04], ["met5", 1.0, 114.24], ["met5", 2370.0, 114.24],
    ["met5", 1.0, 141.44], ["met5", 2370.0, 141.44], ["met5", 1.0, 168.64], ["met5", 2370.0, 168.64],
    ["met5", 1.0, 195.84], ["met5", 2370.0, 195.84], ["met5", 1.0, 223.04], ["met5", 2370.0, 223.04],
    ["met5", 1.0, 250.24], ["met5", 2370.0, 250.24], ["met5", 1.0, 277.44], ["met5", 2370.0, 277.44],
    ["met5", 1.0, 304.64], ["met5", 2370.0, 304.64], ["met5", 1.0, 331.84], ["met5", 2370.0, 331.84],
    ["met5", 1.0, 359.04], ["met5", 2370.0, 359.04], ["met5", 1.0, 386.24], ["met5", 2370.0, 386.24],
    ["met5", 1.0, 413.44], ["met5", 2370.0, 413.44], ["met5", 1.0, 440.64], ["met5", 2370.0, 440.64],
    ["met5", 1.0, 467.84], ["met5", 2370.0, 467.84], ["met5", 1.0, 495.04], ["met5", 2370.0, 495.04],
    ["met5", 1.0, 522.24], ["met5", 2370.0, 522.24], ["met5", 1.0, 549.44], ["met5", 2370.0, 549.44],
    ["met5", 1.0, 576.64], ["met5", 2370.0, 576.64], ["met5", 1.0, 603.84], ["met5", 2370.0, 603.84],
    ["met5", 1.0, 631.04], ["met5", 2370.0, 631.04], ["met5", 1.0, 658.24], ["met5", 2370.0, 658.24],
    ["met5", 1.0, 685.44], ["met5", 2370.0, 685.44], ["met5", 1.0, 712.64], ["met5", 2370.0, 712.64],
    ["met5", 1.0, 739.84], ["met5", 2370.0, 739.84], ["met5", 1.0, 767.04], ["met5", 2370.0, 767.04],
    ["met5", 1.0, 794.24], ["met5", 2370.0, 794.24], ["met5", 1.0, 821.44], ["met5", 2370.0, 821.44],
    ["met5", 1.0, 848.64], ["met5", 2370.0, 848.64], ["met5", 1.0, 875.84], ["met5", 2370.0, 875.84],
    ["met5", 1.0, 903.04], ["met5", 2370.0, 903.04], ["met5", 1.0, 930.24], ["met5", 2370.0, 930.24],
    ["met5", 1.0, 957.44], ["met5", 2370.0, 957.44], ["met5", 1.0, 984.64], ["met5", 2370.0, 984.64],
    ["met5", 1.0, 1011.84], ["met5", 2370.0, 1011.84], ["met5", 1.0, 1039.04], ["met5", 2370.0, 1039.04],
    ["met5", 1.0, 1066.24], ["met5", 2370.0, 1066.24], ["met5", 1.0, 1093.44], ["met5", 2370.0, 1093.44],
    ["met5", 1.0, 1120.64], ["met5", 2370.0, 1120.64], ["met5", 1.0, 1147.84], ["met5", 2370.0, 1147.84],
    ["met5", 1.0, 1175.04], ["met5", 2370.0, 1175.04],
]
sources.VSS = [
    ["met5", 1.0, 19.04], ["met5", 2370.0, 19.04], ["met5", 1.0, 46.24], ["met5", 2370.0, 46.24],
    ["met5", 1.0, 73.44], ["met5", 2370.0, 73.44], ["met5", 1.0, 100.64], ["met5", 2370.0, 100.64],
    ["met5", 1.0, 127.84], ["met5", 2370.0, 127.84], ["met5", 1.0, 155.04], ["met5", 2370.0, 155.04],
    ["met5", 1.0, 182.24], ["met5", 2370.0, 182.24], ["met5", 1.0, 209.44], ["met5", 2370.0, 209.44],
    ["met5", 1.0, 236.64], ["met5", 2370.0, 236.64], ["met5", 1.0, 263.84], ["met5", 2370.0, 263.84],
    ["met5", 1.0, 291.04], ["met5", 2370.0, 291.04], ["met5", 1.0, 318.24], ["met5", 2370.0, 318.24],
    ["met5", 1.0, 345.44], ["met5", 2370.0, 345.44], ["met5", 1.0, 372.64], ["met5", 2370.0, 372.64],
    ["met5", 1.0, 399.84], ["met5", 2370.0, 399.84], ["met5", 1.0, 427.04], ["met5", 2370.0, 427.04],
    ["met5", 1.0, 454.24], ["met5", 2370.0, 454.24], ["met5", 1.0, 481.44], ["met5", 2370.0, 481.44],
    ["met5", 1.0, 508.64], ["met5", 2370.0, 508.64], ["met5", 1.0, 535.84], ["met5", 2370.0, 535.84],
    ["met5", 1.0, 563.04], ["met5", 2370.0, 563.04], ["met5", 1.0, 590.24], ["met5", 2370.0, 590.24],
    ["met5", 1.0, 617.44], ["met5", 2370.0, 617.44], ["met5", 1.0, 644.64], ["met5", 2370.0, 644.64],
    ["met5", 1.0, 671.84], ["met5", 2370.0, 671.84], ["met5", 1.0, 699.04], ["met5", 2370.0, 699.04],
    ["met5", 1.0, 726.24], ["met5", 2370.0, 726.24], ["met5", 1.0, 753.44], ["met5", 2370.0, 753.44],
    ["met5", 1.0, 780.64], ["met5", 2370.0, 780.64], ["met5", 1.0, 807.84], ["met5", 2370.0, 807.84],
    ["met5", 1.0, 835.04], ["met5", 2370.0, 835.04], ["met5", 1.0, 862.24], ["met5", 2370.0, 862.24],
    ["met5", 1.0, 889.44], ["met5", 2370.0, 889.44], ["met5", 1.0, 916.64], ["met5", 2370.0, 916.64],
    ["met5", 1.0, 943.84], ["met5", 2370.0, 943.84], ["met5", 1.0, 971.04], ["met5", 2370.0, 971.04],
    ["met5", 1.0, 998.24], ["met5", 2370.0, 998.24], ["met5", 1.0, 1025.44], ["met5", 2370.0, 1025.44],
    ["met5", 1.0, 1052.64], ["met5", 2370.0, 1052.64], ["met5", 1.0, 1079.84], ["met5", 2370.0, 1079.84],
    ["met5", 1.0, 1107.04], ["met5", 2370.0, 1107.04], ["met5", 1.0, 1134.24], ["met5", 2370.0, 1134.24],
    ["met5", 1.0, 1161.44], ["met5", 2370.0, 1161.44], ["met5", 1.0, 1188.64], ["met5", 2370.0, 1188.64],
]

# Release 1.1 recovers power and area on both revisions: the workload's power at the typical
# corner at most 60 mW (35 mW of which is the fixed 5 mW per SRAM), and the standard-cell area
# no larger than revision A's at release 1.0.
[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "cell_area_um2"
max = 506222.0

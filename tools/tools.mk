# Command lines of the synthesis, layout and equivalence tools

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET_S := 3600

# $(call synthesize,RTL,NETLIST,FOLDER)
synthesize = TOP=$(DESIGN) RTL_FILES="$(1)" SDC_FILE=$(SDC_FLOW) NETLIST=$(2) \
    STAGES=$(3)/stages REPORTS=$(3)/reports THREADS=$(THREADS) \
    $(GATESYN) tools/synth.tcl
run_synthesis = $(call synthesize,$(RTL_FILES),$(NETLIST),$(BUILD))

run_layout = $(LAYPNR) -exit $(1)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder and reads from in/ below it.
# $(call prove_equal,RTL,SYNTHESIS_FOLDER,NETLIST,FOLDER)
prove_equal = rm -rf $(4) && mkdir -p $(4)/in \
    && $(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
        --threads $(THREADS) -o $(4)/in/reference.v $(1) \
    && cp -r $(2)/stages $(4)/in/stages \
    && python3 tools/equiv_job.py --netlist $(3) --folder $(4) --top $(DESIGN) \
        --libs "$(SLOW_LIB) $(SRAM_LIBS)" --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(EQUIV_OPTIONS) \
    && cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml
run_equivalence = $(call prove_equal,$(RTL_FILES),$(BUILD),$(PLACED_NETLIST),$(EQUIV_DIR))

# Four-state simulation: no output unknown after reset
POPPY := poppy
KIT_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)
# $(call check_reset,RTL)
check_reset = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY=\#0 $(KIT_MODELS) $(1) tb/reset_xcheck_tb.sv \
    --top reset_xcheck_tb --seed 1
run_reset_check = $(call check_reset,$(RTL_FILES))

# One testbench run on the SRAMs' cycle models: $(call simulate_bench,RTL,BENCH_FOLDER,TEST)
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
simulate_bench = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY=\#0 --threads $(THREADS) $(CELL_MODELS) \
    $(foreach sram,$(SRAMS),tb/$(sram).sv) $(1) $(2)/signal_source.sv $(2)/uplink_sync_tb.sv \
    --top uplink_sync_tb --seed 1 +test=$(3)

# Scan shift through every chain: $(call shift_chains,NETLIST,FOLDER)
shift_chains = python3 scripts/scan_shift_sim.py --netlist $(1) --work $(2) --simulator "$(POPPY) sim"

# Gate-level workload with a SAIF dump of the netlist, for the power report
# The simulator runs this bench in its slower general form, and the SAIF dump makes it about 18
# times slower again (247,486 cycles of the registers test: 36 s without the dump, 647 to 707 s
# with it), so the workload takes hours. A trace depth of 4 gave the same file, because the nets
# inside the kit's cell models sit at the level of the cell's own pins.
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
# $(call activity_sources,TESTBENCH_FOLDER)
activity_sources = $(CELL_MODELS) $(foreach sram,$(SRAMS),$(1)/$(sram).sv) $(1)/signal_source.sv \
    $(1)/uplink_sync_tb.sv scripts/activity_tb.sv
# $(call build_activity_bench,NETLIST,TESTBENCH_FOLDER,FOLDER)
build_activity_bench = rm -rf $(3) && $(POPPY) verilate --binary --timing --timescale 1ns/1ps \
    --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL -DUNIT_DELAY=\#0 --top-module activity_tb -Mdir $(3) -j $(THREADS) -o bench \
    $(call activity_sources,$(2)) $(1)
# $(call run_activity_bench,FOLDER,SAIF)
run_activity_bench = $(1)/bench +test=workload +saif=$(2)

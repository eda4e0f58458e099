# Command lines of the synthesis, layout and equivalence tools

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET_S := 3600

run_synthesis = TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FLOW) NETLIST=$(NETLIST) \
    STAGES=$(BUILD)/stages REPORTS=$(BUILD)/reports THREADS=$(THREADS) \
    $(GATESYN) tools/synth.tcl

run_layout = $(LAYPNR) -exit $(1)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder and reads from in/ below it.
run_equivalence = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in \
    && $(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
        --threads $(THREADS) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
    && cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages \
    && python3 tools/equiv_job.py --netlist $(PLACED_NETLIST) --folder $(EQUIV_DIR) --top $(DESIGN) \
        --libs "$(SLOW_LIB) $(SRAM_LIBS)" --budget $(EQUIV_BUDGET_S) --threads $(THREADS) \
    && cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml

# Four-state simulation: no output unknown after reset
POPPY := poppy
KIT_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)
run_reset_check = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY=\#0 $(KIT_MODELS) $(RTL_FILES) tb/reset_xcheck_tb.sv \
    --top reset_xcheck_tb --seed 1

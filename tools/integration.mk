# Integration trial of the hand-off views

# The trial reads a revision's views as the chip would, through their manifest lines. It places
# the abstract in a wrapper die with laypnr and routes every pin out, then times the wrapper in
# OpenROAD on the Liberty models at ss and ff. It fails on an unreached pin, a routing violation,
# an open in check_wiring, wire inside the block beyond its pins, or a port without a timed path.
NAME := $(DESIGN)
TRIAL_VIEWS ?= build/$(NAME)/views
TRIAL_DIR ?= build/$(NAME)/integration
TRIAL_FILES := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib
TRIAL_CORNERS := ss ff
trial_rules_ss := max
trial_rules_ff := min
TRIAL_SCRIPTS := integration/wrapper.py integration/trial.tcl integration/timing.tcl integration/wrapper.sdc \
    scripts/extract.tcl tools/trial_wiring.tcl
TRIAL_TECH_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# Views by their manifest lines
# $(call trial_views,VIEWS)
trial_views = for file in $(TRIAL_FILES); do \
        grep -x "[0-9a-f]\{64\}  $$file" $(1)/manifest.sha256 || { echo "trial: no manifest line for $$file" >&2; exit 1; }; \
    done | (cd $(1) && sha256sum --check --strict)

# Wrapper, floorplan and routing
# laypnr prints the violation count of each pass of the detailed router, and the last one stands.
# $(call trial_route,VIEWS,FOLDER,WRAPPER_OPTIONS)
trial_route = python3 integration/wrapper.py $(1)/$(DESIGN).lef --verilog $(2)/wrapper.v --sides $(2)/sides.tcl $(3) \
    && TRIAL_DIR=$(2) LEF_FILES="$(TRIAL_TECH_LEFS) $(1)/$(DESIGN).lef" NETLIST=$(2)/wrapper.v \
        TOP=uplink_sync_wrapper INSTANCE=u_block PIN_SIDES=$(2)/sides.tcl WIRING_CHECK_TCL=tools/trial_wiring.tcl \
        $(call run_layout,integration/trial.tcl) > $(2)/trial.log 2>&1 \
    && violations=$$(grep -o 'Number of violations = [0-9]*' $(2)/trial.log | tail -n 1 | grep -o '[0-9]*$$') \
    && test -n "$$violations" \
    && { grep -E '^(pins reached|wire inside|wiring faults)' $(2)/pins.rpt; echo "router violations: $$violations"; } \
        > $(2)/trial.rpt \
    && cat $(2)/trial.rpt \
    && pins=$$(sed -n 's/^pins reached: [0-9]* of \([0-9]*\)$$/\1/p' $(2)/trial.rpt) \
    && test -n "$$pins" \
    && grep -qx "pins reached: $$pins of $$pins" $(2)/trial.rpt \
    && grep -qx 'wire inside the block beyond its pins: 0 shapes' $(2)/trial.rpt \
    && grep -qx 'wiring faults: 0' $(2)/trial.rpt \
    && test "$$violations" -eq 0 && test ! -s $(2)/route_drc.rpt

# Timing at one corner, on the trial's own extraction of its wires
# $(call trial_timing,VIEWS,FOLDER,CORNER)
trial_timing = DEF_FILE=$(2)/wrapper.def LEF_FILES="$(TRIAL_TECH_LEFS) $(1)/$(DESIGN).lef" \
        RCX_RULES=$(RCX_RULES).$(trial_rules_$(3)).calibre SPEF_FILE=$(2)/wrapper_$(3).spef \
        $(call run_timing,scripts/extract.tcl) > $(2)/extract_$(3).log 2>&1 \
    && LEF_FILES="$(TRIAL_TECH_LEFS) $(1)/$(DESIGN).lef" LIB_FILE=$(1)/$(DESIGN)_$(3).lib DEF_FILE=$(2)/wrapper.def \
        SDC_FILE=integration/wrapper.sdc SPEF_FILE=$(2)/wrapper_$(3).spef CORNER=$(3) REPORT_DIR=$(2) \
        $(call run_timing,integration/timing.tcl) > $(2)/timing_$(3).log 2>&1 \
    && grep '^trial timing' $(2)/timing_$(3).log \
    && grep -qxP 'untimed\t$(3)\t0\t' $(2)/timing_$(3).tsv \
    && test $$(grep -cP '^(setup|hold)\t$(3)\t(plain|balanced)\t-?[0-9]+\.[0-9]{3}\t' $(2)/timing_$(3).tsv) -eq 4

.PHONY: integration-trial integration-trial-fails
integration-trial:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	$(call trial_views,$(TRIAL_VIEWS))
	$(call trial_route,$(TRIAL_VIEWS),$(TRIAL_DIR))
	LEF_FILES="$(TRIAL_TECH_LEFS) $(TRIAL_VIEWS)/$(DESIGN).lef" DEF_FILE=$(TRIAL_DIR)/wrapper.def \
        IMAGE=$(TRIAL_DIR)/wrapper.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/picture.tcl \
        > $(TRIAL_DIR)/picture.log 2>&1
	test -s $(TRIAL_DIR)/wrapper.png
	$(foreach corner,$(TRIAL_CORNERS),$(call trial_timing,$(TRIAL_VIEWS),$(TRIAL_DIR),$(corner)) && ) true
	@echo "integration trial: every pin of $(NAME)'s abstract reached, no violation, both corners timed"

# The trial must fail on a wrapper that leaves out one port, naming the block pin that it left
# unconnected, and on an abstract with one pin moved off its track by half a pitch, which the
# router would still reach between the tracks.
TRIAL_FAULT_DIR := $(TRIAL_DIR)_faults
TRIAL_LEFT_OUT := msg_last
TRIAL_SHIFTED_PIN := clk
integration-trial-fails:
	rm -rf $(TRIAL_FAULT_DIR)
	mkdir -p $(TRIAL_FAULT_DIR)/left_out $(TRIAL_FAULT_DIR)/off_track/views
	$(call trial_views,$(TRIAL_VIEWS))
	! ($(call trial_route,$(TRIAL_VIEWS),$(TRIAL_FAULT_DIR)/left_out,--leave-out $(TRIAL_LEFT_OUT)))
	grep -qE '^$(TRIAL_LEFT_OUT) +met[0-9] +no net$$' $(TRIAL_FAULT_DIR)/left_out/pins.rpt
	test $$(grep -cvE ' reached$$|^(pins reached|wire inside|wiring faults)' $(TRIAL_FAULT_DIR)/left_out/pins.rpt) -eq 1
	python3 tests/cases/shift_pin.py --pin $(TRIAL_SHIFTED_PIN) --dy 0.34 $(TRIAL_VIEWS)/$(DESIGN).lef \
        $(TRIAL_FAULT_DIR)/off_track/views/$(DESIGN).lef
	! ($(call trial_route,$(TRIAL_FAULT_DIR)/off_track/views,$(TRIAL_FAULT_DIR)/off_track)) \
        2>&1 | tee $(TRIAL_FAULT_DIR)/off_track/wrapper.log
	grep -qE '^wrapper: pins off the routing tracks: $(TRIAL_SHIFTED_PIN) on met3 at [0-9.]+$$' \
        $(TRIAL_FAULT_DIR)/off_track/wrapper.log
	@echo "integration trial: refused the wrapper without $(TRIAL_LEFT_OUT) and the abstract with $(TRIAL_SHIFTED_PIN) off its track"

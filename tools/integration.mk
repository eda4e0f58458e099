# Integration trial of the hand-off views

# The trial reads a revision's views as the chip would, through their manifest lines. It places
# the abstract in a wrapper die with laypnr, rings the block with both supplies and joins every
# strap end to the ring, and routes every pin out. It then times the wrapper in OpenROAD on the
# Liberty models at ss and ff, in the functional and the shift mode. It fails on an unreached pin
# or strap end, a routing violation, an open in check_wiring, wire inside the block beyond its
# pins, an unconnected supply node, or a port without a timed path.
NAME := $(DESIGN)
TRIAL_VIEWS ?= build/$(NAME)/views
TRIAL_DIR ?= build/$(NAME)/integration
TRIAL_CORNERS := ss ff
TRIAL_MODES := func shift
TRIAL_FILES := $(DESIGN).lef $(foreach corner,$(TRIAL_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_shift_$(corner).lib)
trial_rules_ss := max
trial_rules_ff := min
trial_lib_func = $(DESIGN)_$(1).lib
trial_lib_shift = $(DESIGN)_shift_$(1).lib
trial_sdc_func := integration/wrapper.sdc
trial_sdc_shift := integration/wrapper_shift.sdc
trial_ports_func := *
trial_ports_shift := scan_in* scan_out* scan_en
trial_held_func := clk pclk scan_en test_mode
trial_held_shift := clk pclk test_mode
TRIAL_SCRIPTS := integration/wrapper.py integration/trial.tcl integration/timing.tcl integration/wrapper.sdc \
    integration/wrapper_shift.sdc integration/supply_drop.py integration/picture.tcl scripts/extract.tcl \
    tools/trial_wiring.tcl
TRIAL_TECH_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# Block current of one rail, drawn at the strap ends for the wrapper's own drop
# Sign-off's IR analysis of revision A drew 55.3 mW at 1.80 V, which is 30.7 mA in each rail.
TRIAL_RAIL_CURRENT := 30.7
TRIAL_SUPPLY_VOLTAGE := 1.80

# Views by their manifest lines
# $(call trial_views,VIEWS)
trial_views = for file in $(TRIAL_FILES); do \
        grep -x "[0-9a-f]\{64\}  $$file" $(1)/manifest.sha256 || { echo "trial: no manifest line for $$file" >&2; exit 1; }; \
    done | (cd $(1) && sha256sum --check --strict)

# Wrapper, floorplan, supplies and routing
# laypnr prints the violation count of each pass of the detailed router, and the last one stands.
# $(call trial_route,VIEWS,FOLDER,WRAPPER_OPTIONS)
trial_route = python3 integration/wrapper.py $(1)/$(DESIGN).lef --verilog $(2)/wrapper.v --sides $(2)/sides.tcl $(3) \
    && TRIAL_DIR=$(2) LEF_FILES="$(TRIAL_TECH_LEFS) $(1)/$(DESIGN).lef" NETLIST=$(2)/wrapper.v \
        TOP=uplink_sync_wrapper INSTANCE=u_block PIN_SIDES=$(2)/sides.tcl WIRING_CHECK_TCL=tools/trial_wiring.tcl \
        $(call run_layout,integration/trial.tcl) > $(2)/trial.log 2>&1 \
    && violations=$$(grep -o 'Number of violations = [0-9]*' $(2)/trial.log | tail -n 1 | grep -o '[0-9]*$$') \
    && test -n "$$violations" \
    && { grep -E '^(pins reached|wire inside|wiring faults)' $(2)/pins.rpt; echo "router violations: $$violations"; \
        grep -vE ' reached$$' $(2)/supply.rpt; } > $(2)/trial.rpt \
    && { python3 integration/supply_drop.py --current $(TRIAL_RAIL_CURRENT) --voltage $(TRIAL_SUPPLY_VOLTAGE) \
        $(2)/supply_network_*.tsv >> $(2)/trial.rpt; dropped=$$?; cat $(2)/trial.rpt; test $$dropped -eq 0; } \
    && pins=$$(sed -n 's/^pins reached: [0-9]* of \([0-9]*\)$$/\1/p' $(2)/trial.rpt) \
    && test -n "$$pins" \
    && grep -qx "pins reached: $$pins of $$pins" $(2)/trial.rpt \
    && grep -qx 'wire inside the block beyond its pins: 0 shapes' $(2)/trial.rpt \
    && grep -qx 'wiring faults: 0' $(2)/trial.rpt \
    && test "$$violations" -eq 0 && test ! -s $(2)/route_drc.rpt \
    && test $$(grep -c '^power grid ' $(2)/trial.rpt) -eq 2 \
    && test $$(grep -cx 'power grid [A-Za-z0-9_]*: no unconnected node' $(2)/trial.rpt) -eq 2 \
    && ends=$$(sed -n 's/^strap ends reached: [0-9]* of \([1-9][0-9]*\)$$/\1/p' $(2)/trial.rpt) \
    && test -n "$$ends" \
    && grep -qx "strap ends reached: $$ends of $$ends" $(2)/trial.rpt && ! grep -q '^ring ' $(2)/trial.rpt \
    && grep -qx 'wrapper DRC violations: 0' $(2)/trial.rpt && test ! -s $(2)/wrapper_drc.rpt \
    && test $$(grep -c '^wrapper drop ' $(2)/trial.rpt) -eq 2

# Parasitics of the wrapper's wires at one corner
# $(call trial_extract,VIEWS,FOLDER,CORNER)
trial_extract = DEF_FILE=$(2)/wrapper.def LEF_FILES="$(TRIAL_TECH_LEFS) $(1)/$(DESIGN).lef" \
        RCX_RULES=$(RCX_RULES).$(trial_rules_$(3)).calibre SPEF_FILE=$(2)/wrapper_$(3).spef \
        $(call run_timing,scripts/extract.tcl) > $(2)/extract_$(3).log 2>&1

# Timing at one corner in one mode, on the trial's own extraction of its wires
# $(call trial_timing,VIEWS,FOLDER,CORNER,MODE)
trial_timing = LEF_FILES="$(TRIAL_TECH_LEFS) $(1)/$(DESIGN).lef" LIB_FILE=$(1)/$(call trial_lib_$(4),$(3)) \
        DEF_FILE=$(2)/wrapper.def SDC_FILE=$(trial_sdc_$(4)) SPEF_FILE=$(2)/wrapper_$(3).spef CORNER=$(3) MODE=$(4) \
        TIMED_PORTS="$(trial_ports_$(4))" HELD_PORTS="$(trial_held_$(4))" REPORT_DIR=$(2) \
        $(call run_timing,integration/timing.tcl) > $(2)/timing_$(4)_$(3).log 2>&1 \
    && grep '^trial timing' $(2)/timing_$(4)_$(3).log \
    && grep -qP '^ports\t$(4)\t$(3)\t[1-9][0-9]*$$' $(2)/timing_$(4)_$(3).tsv \
    && grep -qxP 'untimed\t$(4)\t$(3)\t0\t' $(2)/timing_$(4)_$(3).tsv \
    && test $$(grep -cP '^(setup|hold)\t$(4)\t$(3)\t(plain|balanced)\t-?[0-9]+\.[0-9]{3}\t' $(2)/timing_$(4)_$(3).tsv) -eq 4

# scan_en against its budget, in the shift mode
# $(call trial_scan_enable,FOLDER,CORNER)
trial_scan_enable = test $$(grep -cP '^scan_en\tshift\t$(2)\t(plain|balanced)\t(setup|hold)\t-?[0-9]+\.[0-9]{3}\t' \
    $(1)/timing_shift_$(2).tsv) -eq 4

.PHONY: integration-trial integration-trial-fails
integration-trial:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	$(call trial_views,$(TRIAL_VIEWS))
	$(call trial_route,$(TRIAL_VIEWS),$(TRIAL_DIR))
	LEF_FILES="$(TRIAL_TECH_LEFS) $(TRIAL_VIEWS)/$(DESIGN).lef" DEF_FILE=$(TRIAL_DIR)/wrapper.def \
        IMAGE=$(TRIAL_DIR)/wrapper.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init integration/picture.tcl \
        > $(TRIAL_DIR)/picture.log 2>&1
	test -s $(TRIAL_DIR)/wrapper.png && test -s $(TRIAL_DIR)/wrapper_corner.png
	$(foreach corner,$(TRIAL_CORNERS),$(call trial_extract,$(TRIAL_VIEWS),$(TRIAL_DIR),$(corner)) && ) true
	$(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),\
        $(call trial_timing,$(TRIAL_VIEWS),$(TRIAL_DIR),$(corner),$(mode)) && )) true
	$(foreach corner,$(TRIAL_CORNERS),$(call trial_scan_enable,$(TRIAL_DIR),$(corner)) && ) true
	@echo "integration trial: every pin and strap end of $(NAME)'s abstract reached, no violation, both corners timed in both modes"

# The trial must fail on a wrapper that leaves out one port, naming the block pin that it left
# unconnected, on an abstract with one pin moved off its track by half a pitch, which the router
# would still reach between the tracks, and on an abstract with one strap end obstructed again,
# naming that end.
TRIAL_FAULT_DIR := $(TRIAL_DIR)_faults
TRIAL_LEFT_OUT := msg_last
TRIAL_SHIFTED_PIN := clk
TRIAL_OBSTRUCTED_END := VDD west 603.84
integration-trial-fails:
	rm -rf $(TRIAL_FAULT_DIR)
	mkdir -p $(TRIAL_FAULT_DIR)/left_out $(TRIAL_FAULT_DIR)/off_track/views $(TRIAL_FAULT_DIR)/obstructed/views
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
	python3 tests/cases/obstruct_strap_end.py --net $(word 1,$(TRIAL_OBSTRUCTED_END)) \
        --side $(word 2,$(TRIAL_OBSTRUCTED_END)) --y $(word 3,$(TRIAL_OBSTRUCTED_END)) \
        $(TRIAL_VIEWS)/$(DESIGN).lef $(TRIAL_FAULT_DIR)/obstructed/views/$(DESIGN).lef
	! ($(call trial_route,$(TRIAL_FAULT_DIR)/obstructed/views,$(TRIAL_FAULT_DIR)/obstructed))
	grep -qE '^$(word 1,$(TRIAL_OBSTRUCTED_END)) +$(word 2,$(TRIAL_OBSTRUCTED_END)) +$(word 3,$(TRIAL_OBSTRUCTED_END)) +obstructed on met5$$' \
        $(TRIAL_FAULT_DIR)/obstructed/trial.rpt
	test $$(grep -E '^[A-Za-z0-9_]+ +(west|east) +[0-9.]+  ' $(TRIAL_FAULT_DIR)/obstructed/supply.rpt | grep -cv ' reached$$') -eq 1
	@echo "integration trial: refused the wrapper without $(TRIAL_LEFT_OUT), the abstract with $(TRIAL_SHIFTED_PIN) off its track" \
        "and the abstract with the $(word 2,$(TRIAL_OBSTRUCTED_END)) end of $(word 1,$(TRIAL_OBSTRUCTED_END)) at y = $(word 3,$(TRIAL_OBSTRUCTED_END)) um obstructed"

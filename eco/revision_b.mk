# Revision B: the change order applied to a copy of the frozen sources and, by ECO, to the routed
# database of revision A

REVISION_B := build/$(DESIGN)_b
REVISION_B_SOURCES := $(REVISION_B)/src

.PHONY: revision-b-sources

revision-b-sources: $(REVISION_B_SOURCES)/applied

$(REVISION_B_SOURCES)/applied: eco/revision_b.patch $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(REVISION_B_SOURCES)
	mkdir -p $(REVISION_B_SOURCES)
	cp -r rtl tb $(REVISION_B_SOURCES)/
	patch -p0 --batch --no-backup-if-mismatch -d $(REVISION_B_SOURCES) < eco/revision_b.patch
	touch $@

# The saturate run must pass on the patched sources and fail on a copy whose load channel never
# sets its overflow flag.
BROKEN_FLAG := $(REVISION_B)/broken_load_flag

.PHONY: revision-b-broken-flag

revision-b-broken-flag: $(REVISION_B_SOURCES)/applied tests/cases/broken_load_flag.patch tests/cases/saturate.hex
	rm -rf $(BROKEN_FLAG)
	mkdir -p $(BROKEN_FLAG)
	cp -r $(REVISION_B_SOURCES)/rtl $(BROKEN_FLAG)/
	patch -p0 --batch --no-backup-if-mismatch -d $(BROKEN_FLAG) < tests/cases/broken_load_flag.patch
	$(call simulate_bench,$(REVISION_B_RTL),$(REVISION_B_SOURCES)/tb,saturate) > $(BROKEN_FLAG)/intact.log 2>&1
	grep -qx "BENCH PASS" $(BROKEN_FLAG)/intact.log
	if $(call simulate_bench,$(addprefix $(BROKEN_FLAG)/,$(RTL_FILES)),$(REVISION_B_SOURCES)/tb,saturate) \
        > $(BROKEN_FLAG)/broken.log 2>&1; then echo "the saturate run passed with a broken load flag"; exit 1; fi
	grep -q "^BENCH FAIL" $(BROKEN_FLAG)/broken.log
	grep "^ERROR.*load STATUS" $(BROKEN_FLAG)/broken.log

# Synthesis of revision B
# Sign-off's equivalence and RTL checks compare the ECO's netlist with this one and with the
# patched RTL, register by register.
REVISION_B_RTL = $(addprefix $(REVISION_B_SOURCES)/,$(RTL_FILES))
REVISION_B_NETLIST := $(REVISION_B)/synth.v

REVISION_B_STAMPS := $(REVISION_B)/stamps

$(REVISION_B_STAMPS)/synth: FORCE $(REVISION_B_SOURCES)/applied
	$(call stamp,synth,$(REVISION_B_RTL) $(SDC_FLOW) tools/synth.tcl,$(THREADS),$(REVISION_B_STAMPS))

$(REVISION_B_NETLIST): $(REVISION_B_STAMPS)/synth
	@mkdir -p $(REVISION_B)/logs $(REVISION_B)/reports
	rm -rf $(REVISION_B)/stages
	$(call synthesize,$(REVISION_B_RTL),$@,$(REVISION_B)) 2>&1 | tee $(REVISION_B)/logs/synth.log

# Metal-only ECO on revision A's routed base and its spare cells
ECO_PLANNER := eco/plan.py eco/spares.py
MERGED_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
REVISION_B_PLAN := $(REVISION_B)/eco_plan.tcl
REVISION_B_DB := $(REVISION_B)/6_final.odb
REVISION_B_DEF := $(REVISION_B)/6_final.def
REVISION_B_FINAL_NETLIST := $(REVISION_B)/6_final.v
REVISION_B_GDS := $(REVISION_B)/6_final.gds
REVISION_B_PICTURE := $(REVISION_B)/$(DESIGN).png

.PHONY: eco revision-b signoff-b scan-shift-b reset-check-b equiv-b macro-pin-check-b grid-check endpoint-slack-b

$(REVISION_B_STAMPS)/eco: FORCE $(FINAL_DB) $(FINAL_DEF) $(REVISION_B_NETLIST) $(SRAM_ANTENNA_LEFS)
	$(call stamp,eco,$(FINAL_DB) $(FINAL_DEF) $(REVISION_B_NETLIST) $(LAYOUT_COMMON) $(FAST_LIB) $(SRAM_ANTENNA_LEFS) \
        $(ECO_PLANNER) eco/revision_b.py eco/eco.tcl $(FLOW_DIR)/route_setup.tcl,$(THREADS),$(REVISION_B_STAMPS))

$(REVISION_B_DB) $(REVISION_B_DEF) $(REVISION_B_FINAL_NETLIST) $(REVISION_B)/reports/eco_endpoints.rpt &: $(REVISION_B_STAMPS)/eco
	@mkdir -p $(REVISION_B)/logs $(REVISION_B)/reports
	python3 eco/plan.py --change revision_b --def $(FINAL_DEF) --lef $(MERGED_LEF) --synth $(REVISION_B_NETLIST) \
        --tcl $(REVISION_B_PLAN) --report $(REVISION_B)/reports/eco_plan.json | tee $(REVISION_B)/logs/eco_plan.log
	INPUT_DB=$(FINAL_DB) STAGE_DIR=$(REVISION_B) ECO_PLAN=$(REVISION_B_PLAN) SRAM_ANTENNA_LEFS="$(SRAM_ANTENNA_LEFS)" \
        RCX_RULES_MAX=$(RCX_RULES).max.calibre RCX_RULES_MIN=$(RCX_RULES).min.calibre $(two_corners) \
        $(call run_layout,eco/eco.tcl) 2>&1 | tee $(REVISION_B)/logs/eco.log
	$(call unmatched_constraints,$(REVISION_B)/logs/eco.log)

$(REVISION_B_GDS) $(REVISION_B_PICTURE) &: $(REVISION_B_DEF) $(SRAM_ANTENNA_LEFS) $(FLOW_DIR)/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(REVISION_B_DEF) \
        --lef $(LEF_FILES:$(KIT)/sky130_sram_macros/lef/%=$(BUILD)/lef/%) \
        --gds $(CELL_GDS) $(SRAM_GDS) \
        --technology $(PLATFORM_DIR)/sky130hd.lyt --layer-properties $(PLATFORM_DIR)/sky130hd.lyp \
        --out $(REVISION_B_GDS) --picture $(REVISION_B_PICTURE) 2>&1 | tee $(REVISION_B)/logs/gds.log

eco: $(REVISION_B_DEF)
revision-b: $(REVISION_B_DEF) $(REVISION_B_GDS)

# Own checks of revision B
scan-shift-b: $(REVISION_B_FINAL_NETLIST)
	$(call shift_chains,$(REVISION_B_FINAL_NETLIST),$(REVISION_B)/scan_shift) 2>&1 | tee $(REVISION_B)/logs/scan_shift.log

reset-check-b: $(REVISION_B_SOURCES)/applied
	$(call check_reset,$(REVISION_B_RTL)) 2>&1 | tee $(REVISION_B)/logs/reset_check.log

equiv-b: $(REVISION_B_FINAL_NETLIST) $(REVISION_B_NETLIST)
	($(call prove_equal,$(REVISION_B_RTL),$(REVISION_B),$(REVISION_B_FINAL_NETLIST),$(REVISION_B)/equiv)) 2>&1 \
        | tee $(REVISION_B)/logs/equiv.log

macro-pin-check-b: $(REVISION_B_DB)
	INPUT_DB=$(REVISION_B_DB) SPEF_FILE=$(REVISION_B)/6_route_slow.spef PIN_SLEW_LIMIT=$(PIN_SLEW_LIMIT) \
        REPORT=$(REVISION_B)/reports/macro_pins.rpt LIB_FILES="$(SLOW_LIB) $(FLOW_SRAM_LIBS)" \
        SDC_FILE=constraints/$(DESIGN)_func.sdc $(call run_layout,scripts/check_macro_pins.tcl) 2>&1 \
        | tee $(REVISION_B)/logs/macro_pins.log

# The grid is frozen, and sign-off's frozen check does not compare it where cells are placed.
grid-check: $(call as_built,$(FINAL_DEF) $(REVISION_B_DEF))
	python3 scripts/compare_power_grid.py $(FINAL_DEF) $(REVISION_B_DEF) 2>&1 | tee $(REVISION_B)/logs/grid_check.log

# Sign-off of revision B, after its own checks
signoff-b: $(REVISION_B_DEF) $(REVISION_B_GDS) $(REVISION_B_NETLIST) $(SDC_MODES) $(SRAM_ANTENNA_LEFS) eco/design.json \
        scan-shift-b reset-check-b equiv-b macro-pin-check-b grid-check $(REVISION_B)/timing/endpoints.rpt
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) 2>&1 | tee $(REVISION_B)/logs/signoff.log

# Slack of the new endpoints on sign-off's parasitics, setup at ss and hold at ff
NEW_ENDPOINTS := $(REVISION_B)/reports/eco_endpoints.rpt
endpoint-slack-b: $(REVISION_B_DB) $(NEW_ENDPOINTS)
	CHECK=setup INPUT_DB=$(REVISION_B_DB) SPEF_FILE=build/signoff/$(DESIGN)_eco/parasitics/ss_100C_1v60.spef \
        ENDPOINTS=$(NEW_ENDPOINTS) LIB_FILES="$(SLOW_LIB) $(FLOW_SRAM_LIBS)" SDC_FILE=constraints/$(DESIGN)_func.sdc \
        $(call run_layout,scripts/endpoint_slack.tcl) 2>&1 | grep -E '^setup' | tee $(REVISION_B)/reports/endpoint_setup.rpt
	CHECK=hold INPUT_DB=$(REVISION_B_DB) SPEF_FILE=build/signoff/$(DESIGN)_eco/parasitics/ff_n40C_1v95.spef \
        ENDPOINTS=$(NEW_ENDPOINTS) LIB_FILES="$(FAST_LIB) $(FLOW_SRAM_LIBS)" SDC_FILE=constraints/$(DESIGN)_func.sdc \
        $(call run_layout,scripts/endpoint_slack.tcl) 2>&1 | grep -E '^hold' | tee $(REVISION_B)/reports/endpoint_hold.rpt

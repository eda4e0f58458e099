# Revision C: the strobe filter and lock_lost, a second patch on revision B's sources and a second
# metal-only change on revision B's routed layout

REVISION_C := build/$(DESIGN)_c
REVISION_C_SOURCES := $(REVISION_C)/src
REVISION_C_RTL = $(addprefix $(REVISION_C_SOURCES)/,$(RTL_FILES))

.PHONY: revision-c-sources

revision-c-sources: $(REVISION_C_SOURCES)/applied

$(REVISION_C_SOURCES)/applied: eco/revision_c.patch $(REVISION_B_SOURCES)/applied
	rm -rf $(REVISION_C_SOURCES)
	mkdir -p $(REVISION_C_SOURCES)
	cp -r $(REVISION_B_SOURCES)/rtl $(REVISION_B_SOURCES)/tb $(REVISION_C_SOURCES)/
	patch -p0 --batch --no-backup-if-mismatch -d $(REVISION_C_SOURCES) < eco/revision_c.patch
	touch $@

# Synthesis of revision C
REVISION_C_NETLIST := $(REVISION_C)/synth.v
REVISION_C_STAMPS := $(REVISION_C)/stamps

$(REVISION_C_STAMPS)/synth: FORCE $(REVISION_C_SOURCES)/applied
	$(call stamp,synth,$(REVISION_C_RTL) $(SDC_FLOW) tools/synth.tcl,$(THREADS),$(REVISION_C_STAMPS))

$(REVISION_C_NETLIST): $(REVISION_C_STAMPS)/synth
	@mkdir -p $(REVISION_C)/logs $(REVISION_C)/reports
	rm -rf $(REVISION_C)/stages
	$(call synthesize,$(REVISION_C_RTL),$@,$(REVISION_C)) 2>&1 | tee $(REVISION_C)/logs/synth.log

include eco/revision_c_bench.mk

# Metal-only ECO on revision B's routed layout and the spares that revision B left
REVISION_C_PLAN := $(REVISION_C)/eco_plan.tcl
REVISION_C_DB := $(REVISION_C)/6_final.odb
REVISION_C_DEF := $(REVISION_C)/6_final.def
REVISION_C_FINAL_NETLIST := $(REVISION_C)/6_final.v
REVISION_C_GDS := $(REVISION_C)/6_final.gds
REVISION_C_PICTURE := $(REVISION_C)/$(DESIGN).png

.PHONY: eco-c revision-c signoff-c scan-shift-c reset-check-c equiv-c macro-pin-check-c grid-check-c endpoint-slack-c

$(REVISION_C_STAMPS)/eco: FORCE $(REVISION_B_DB) $(REVISION_B_DEF) $(REVISION_C_NETLIST) $(SRAM_ANTENNA_LEFS)
	$(call stamp,eco,$(REVISION_B_DB) $(REVISION_B_DEF) $(REVISION_C_NETLIST) $(LAYOUT_COMMON) $(SLOW_LIB) $(FAST_LIB) \
        $(SRAM_ANTENNA_LEFS) $(ECO_PLANNER) eco/revision_c.py eco/eco.tcl $(FLOW_DIR)/route_setup.tcl,$(THREADS),$(REVISION_C_STAMPS))

$(REVISION_C_DB) $(REVISION_C_DEF) $(REVISION_C_FINAL_NETLIST) $(REVISION_C)/reports/eco_endpoints.rpt &: $(REVISION_C_STAMPS)/eco
	@mkdir -p $(REVISION_C)/logs $(REVISION_C)/reports
	python3 eco/plan.py --change revision_c --def $(REVISION_B_DEF) --lef $(MERGED_LEF) --synth $(REVISION_C_NETLIST) \
        --liberty $(SLOW_LIB) --tcl $(REVISION_C_PLAN) --report $(REVISION_C)/reports/eco_plan.json \
        | tee $(REVISION_C)/logs/eco_plan.log
	INPUT_DB=$(REVISION_B_DB) STAGE_DIR=$(REVISION_C) ECO_PLAN=$(REVISION_C_PLAN) SRAM_ANTENNA_LEFS="$(SRAM_ANTENNA_LEFS)" \
        RCX_RULES_MAX=$(RCX_RULES).max.calibre RCX_RULES_MIN=$(RCX_RULES).min.calibre $(two_corners) \
        $(call run_layout,eco/eco.tcl) 2>&1 | tee $(REVISION_C)/logs/eco.log
	$(call unmatched_constraints,$(REVISION_C)/logs/eco.log)

$(REVISION_C_GDS) $(REVISION_C_PICTURE) &: $(REVISION_C_DEF) $(SRAM_ANTENNA_LEFS) $(FLOW_DIR)/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(REVISION_C_DEF) \
        --lef $(LEF_FILES:$(KIT)/sky130_sram_macros/lef/%=$(BUILD)/lef/%) \
        --gds $(CELL_GDS) $(SRAM_GDS) \
        --technology $(PLATFORM_DIR)/sky130hd.lyt --layer-properties $(PLATFORM_DIR)/sky130hd.lyp \
        --out $(REVISION_C_GDS) --picture $(REVISION_C_PICTURE) 2>&1 | tee $(REVISION_C)/logs/gds.log

eco-c: $(REVISION_C_DEF)
revision-c: $(REVISION_C_DEF) $(REVISION_C_GDS)

# Own checks of revision C
# The chains are revision A's, since every spare flop was stitched into them in the base.
scan-shift-c: $(REVISION_C_FINAL_NETLIST)
	$(call shift_chains,$(REVISION_C_FINAL_NETLIST),$(REVISION_C)/scan_shift) 2>&1 | tee $(REVISION_C)/logs/scan_shift.log

reset-check-c: $(REVISION_C_SOURCES)/applied
	@mkdir -p $(REVISION_C)/logs
	$(call check_reset,$(REVISION_C_RTL)) 2>&1 | tee $(REVISION_C)/logs/reset_check.log

equiv-c: $(REVISION_C_FINAL_NETLIST) $(REVISION_C_NETLIST)
	($(call prove_equal,$(REVISION_C_RTL),$(REVISION_C),$(REVISION_C_FINAL_NETLIST),$(REVISION_C)/equiv)) 2>&1 \
        | tee $(REVISION_C)/logs/equiv.log

macro-pin-check-c: $(REVISION_C_DB)
	INPUT_DB=$(REVISION_C_DB) SPEF_FILE=$(REVISION_C)/6_route_slow.spef PIN_SLEW_LIMIT=$(PIN_SLEW_LIMIT) \
        REPORT=$(REVISION_C)/reports/macro_pins.rpt LIB_FILES="$(SLOW_LIB) $(FLOW_SRAM_LIBS)" \
        SDC_FILE=constraints/$(DESIGN)_func.sdc $(call run_layout,scripts/check_macro_pins.tcl) 2>&1 \
        | tee $(REVISION_C)/logs/macro_pins.log

grid-check-c: $(call as_built,$(FINAL_DEF) $(REVISION_C_DEF))
	python3 scripts/compare_power_grid.py $(FINAL_DEF) $(REVISION_C_DEF) 2>&1 | tee $(REVISION_C)/logs/grid_check.log

# Sign-off of revision C, after its own checks
signoff-c: $(REVISION_C_DEF) $(REVISION_C_GDS) $(REVISION_C_NETLIST) $(SDC_MODES) $(SRAM_ANTENNA_LEFS) eco/design_c.json \
        scan-shift-c reset-check-c equiv-c macro-pin-check-c grid-check-c $(REVISION_C)/timing/endpoints.rpt
	signoff run signoff/$(DESIGN)_c.toml $(SIGNOFF_ARGS) 2>&1 | tee $(REVISION_C)/logs/signoff.log

signoff: signoff-c

# Slack of the new endpoints on sign-off's parasitics, setup at ss and hold at ff
REVISION_C_ENDPOINTS := $(REVISION_C)/reports/eco_endpoints.rpt
REVISION_C_SIGNOFF ?= build/signoff/$(DESIGN)_c
endpoint-slack-c: $(REVISION_C_DB) $(REVISION_C_ENDPOINTS)
	CHECK=setup INPUT_DB=$(REVISION_C_DB) SPEF_FILE=$(REVISION_C_SIGNOFF)/parasitics/ss_100C_1v60.spef \
        ENDPOINTS=$(REVISION_C_ENDPOINTS) LIB_FILES="$(SLOW_LIB) $(FLOW_SRAM_LIBS)" SDC_FILE=constraints/$(DESIGN)_func.sdc \
        $(call run_layout,scripts/endpoint_slack.tcl) 2>&1 | grep -E '^setup' | tee $(REVISION_C)/reports/endpoint_setup.rpt
	CHECK=hold INPUT_DB=$(REVISION_C_DB) SPEF_FILE=$(REVISION_C_SIGNOFF)/parasitics/ff_n40C_1v95.spef \
        ENDPOINTS=$(REVISION_C_ENDPOINTS) LIB_FILES="$(FAST_LIB) $(FLOW_SRAM_LIBS)" SDC_FILE=constraints/$(DESIGN)_func.sdc \
        $(call run_layout,scripts/endpoint_slack.tcl) 2>&1 | grep -E '^hold' | tee $(REVISION_C)/reports/endpoint_hold.rpt

# Picture of revision C with its rerouted nets and the spares it took marked
REVISION_C_CHANGE_PICTURE := $(REVISION_C)/$(DESIGN)_change.png
.PHONY: change-picture-c
change-picture-c: $(REVISION_C_CHANGE_PICTURE)
$(REVISION_C_CHANGE_PICTURE): $(REVISION_C_GDS) $(REVISION_C_DEF) $(REVISION_C)/reports/eco_endpoints.rpt scripts/change_picture.py \
        scripts/spares_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/change_picture.py --gds $(REVISION_C_GDS) --def $(REVISION_C_DEF) \
        --spares $(REVISION_C)/reports/eco_spares.rpt --nets $(REVISION_C)/reports/eco_nets.rpt \
        --layer-properties $(PLATFORM_DIR)/sky130hd.lyp --out $@ 2>&1 | tee $(REVISION_C)/logs/change_picture.log

# Trial of the ECO's hold and antenna repairs, which revision C itself does not need
# The same plan on revision B's layout, in a folder of its own, with every new endpoint under
# 0.35 ns of hold at ff taken as missing it and a spare diode forced onto the filtered strobe. The
# trial must use delay cells and the diode, route clean and stay equal to revision C's RTL.
REPAIR_TRIAL := $(REVISION_C)/repair_trial
REPAIR_TRIAL_HOLD := 0.35
REPAIR_TRIAL_DIODE_NET := handoff_strobe_filtered
.PHONY: eco-repair-trial-c
eco-repair-trial-c: $(REVISION_C_DEF) $(REVISION_C_NETLIST)
	rm -rf $(REPAIR_TRIAL)
	mkdir -p $(REPAIR_TRIAL)/logs $(REPAIR_TRIAL)/reports
	INPUT_DB=$(REVISION_B_DB) STAGE_DIR=$(REPAIR_TRIAL) ECO_PLAN=$(REVISION_C_PLAN) SRAM_ANTENNA_LEFS="$(SRAM_ANTENNA_LEFS)" \
        RCX_RULES_MAX=$(RCX_RULES).max.calibre RCX_RULES_MIN=$(RCX_RULES).min.calibre $(two_corners) \
        ECO_HOLD_TARGET=$(REPAIR_TRIAL_HOLD) ECO_DIODE_NETS=$(REPAIR_TRIAL_DIODE_NET) \
        $(call run_layout,eco/eco.tcl) 2>&1 | tee $(REPAIR_TRIAL)/logs/eco.log
	grep -E "^eco: [1-9][0-9]* spare delay cells at new endpoints" $(REPAIR_TRIAL)/logs/eco.log
	grep -E "^eco: diode trial on $(REPAIR_TRIAL_DIODE_NET) takes spare_\w+_diode_2_[0-9]+" $(REPAIR_TRIAL)/logs/eco.log
	grep -x "eco: 0 DRC markers, 0 nets with antenna violations" $(REPAIR_TRIAL)/logs/eco.log
	($(call prove_equal,$(REVISION_C_RTL),$(REVISION_C),$(REPAIR_TRIAL)/6_final.v,$(REPAIR_TRIAL)/equiv)) 2>&1 \
        | tee $(REPAIR_TRIAL)/logs/equiv.log

DESIGN := uplink_sync
DESIGN_JSON ?= design.json
BUILD := build/$(DESIGN)
THREADS := 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# Kit and platform
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
FLOW_SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
LEF_FILES := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
             $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)

# Design sources and constraints
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FLOW := constraints/$(DESIGN)_flow.sdc
SDC_MODES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

# Files of each stage
NETLIST := $(BUILD)/synth.v
FLOORPLAN := $(BUILD)/1_floorplan.odb
SCAN := $(BUILD)/2_scan.odb
GLOBAL := $(BUILD)/3_global.odb
PLACED := $(BUILD)/4_place.odb
PLACED_DEF := $(BUILD)/4_place.def
PLACED_NETLIST := $(BUILD)/4_place.v
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

export DESIGN THREADS PLATFORM_DIR
export FLOW_DIR := flow
export SDC_FILE := $(SDC_FLOW)
export LEF_FILES
export LIB_FILES := $(SLOW_LIB) $(FLOW_SRAM_LIBS)
export STAGE_DIR := $(BUILD)

include tools/tools.mk

.DEFAULT_GOAL := place

.PHONY: synth floorplan place early equiv picture spares-picture clean test reset-check floorplan-check density-check macro-pin-check path-classes equiv-1.0 \
    spare-check spare-check-fails FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
early: $(BUILD)/early.done
equiv: $(BUILD)/equiv.done
picture: $(BUILD)/$(DESIGN)_place.png

# Content stamps
# A stage runs again when the contents of its inputs or its settings change, not their dates.
# $(call stamp,NAME,INPUTS,SETTINGS[,FOLDER])
define stamp
	@mkdir -p $(or $(4),$(STAMPS))
	@{ sha256sum $(2); echo '$(3)'; } > $(or $(4),$(STAMPS))/$(1).new
	@cmp -s $(or $(4),$(STAMPS))/$(1).new $(or $(4),$(STAMPS))/$(1) || mv $(or $(4),$(STAMPS))/$(1).new $(or $(4),$(STAMPS))/$(1)
	@rm -f $(or $(4),$(STAMPS))/$(1).new
endef

# Prerequisites of a check on built files
# Sign-off's faults run such checks with AS_BUILT=1 in a copy of the project whose build holds only
# the large files that the check reads. The check then has no prerequisites, so a file left out of
# the copy fails it instead of starting a rebuild.
as_built = $(if $(AS_BUILT),,$(1))

# A constraint whose object list matched nothing fails the stage.
define unmatched_constraints
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(1)
endef

LAYOUT_COMMON := $(FLOW_DIR)/load.tcl $(SDC_FLOW) $(FLOW_SRAM_LIBS)

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(RTL_FILES) $(SDC_FLOW) tools/synth.tcl,$(THREADS) $(RTL_FILES))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS) $(BUILD)/reports
	rm -rf $(BUILD)/stages
	$(run_synthesis) 2>&1 | tee $(LOGS)/synth.log

# Flow copy of the SRAM views
# The kit's 40 ps input slew limit on addr0, addr1 and wmask0 stops repair at the slow corner. The
# flow times against a copy without it; sign-off still reads the kit's view.
$(BUILD)/lib/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

# Floorplan
$(STAMPS)/floorplan: FORCE $(NETLIST) $(FLOW_SRAM_LIBS)
	$(call stamp,floorplan,$(NETLIST) $(LAYOUT_COMMON) $(addprefix $(FLOW_DIR)/,floorplan.tcl floorplan.py pins.py pdn.tcl),$(THREADS))

$(FLOORPLAN): $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	NETLIST=$(NETLIST) $(call run_layout,$(FLOW_DIR)/floorplan.tcl) 2>&1 | tee $(LOGS)/floorplan.log
	$(call unmatched_constraints,$(LOGS)/floorplan.log)

# Scan flops
$(STAMPS)/scan: FORCE $(FLOORPLAN)
	$(call stamp,scan,$(FLOORPLAN) $(LAYOUT_COMMON) $(FLOW_DIR)/scan_swap.tcl,$(THREADS))

$(SCAN): $(STAMPS)/scan
	INPUT_DB=$(FLOORPLAN) $(call run_layout,$(FLOW_DIR)/scan_swap.tcl) 2>&1 | tee $(LOGS)/scan.log
	$(call unmatched_constraints,$(LOGS)/scan.log)

# Global placement and scan stitching
$(STAMPS)/global: FORCE $(SCAN)
	$(call stamp,global,$(SCAN) $(LAYOUT_COMMON) $(addprefix $(FLOW_DIR)/,global_place.tcl scan_stitch.tcl groups.tcl spares.tcl spares.tsv),$(THREADS))

$(GLOBAL): $(STAMPS)/global
	INPUT_DB=$(SCAN) $(call run_layout,$(FLOW_DIR)/global_place.tcl) 2>&1 | tee $(LOGS)/global.log
	$(call unmatched_constraints,$(LOGS)/global.log)

# Legal placement and its checks
$(STAMPS)/place: FORCE $(GLOBAL)
	$(call stamp,place,$(GLOBAL) $(LAYOUT_COMMON) $(addprefix $(FLOW_DIR)/,detail_place.tcl density.py),$(THREADS))

$(PLACED) $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/place
	INPUT_DB=$(GLOBAL) $(call run_layout,$(FLOW_DIR)/detail_place.tcl) 2>&1 | tee $(LOGS)/place.log
	$(call unmatched_constraints,$(LOGS)/place.log)

# Later stages start from $(PLACED) and reuse the stamps, logs and checks above
include tools/back_end.mk
include eco/revision_b.mk
include eco/revision_c.mk

# Constraints and taps on the placed design
$(BUILD)/early.done: $(PLACED_DEF) signoff/$(DESIGN).toml $(SDC_MODES) $(SRAM_ANTENNA_LEFS)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) 2>&1 | tee $(LOGS)/early.log
	touch $@

# Equivalence of the placed netlist with the RTL
$(BUILD)/equiv.done: $(PLACED_NETLIST) $(NETLIST) $(RTL_FILES)
	($(run_equivalence)) 2>&1 | tee $(LOGS)/equiv.log
	touch $@

# Equivalence with release 1.0's RTL
# Release 1.0's RTL with only the SRAM port-0 gates added, since those change what the macros'
# clk0 pins see and the checker compares macros at their pins. Every other clock gate is read as
# the enable of its flops, so the proof shows that the register gating changed no function.
RELEASE_1_0_GATED := 973b4e2
RELEASE_1_0_RTL := $(BUILD)/release_1_0_rtl

equiv-1.0: $(BUILD)/equiv_1_0.done

$(BUILD)/equiv_1_0.done: EQUIV_OPTIONS := --clock-gates-as-enables
$(BUILD)/equiv_1_0.done: $(PLACED_NETLIST) $(NETLIST)
	rm -rf $(RELEASE_1_0_RTL) && mkdir -p $(RELEASE_1_0_RTL)
	git archive $(RELEASE_1_0_GATED) rtl | tar -x -C $(RELEASE_1_0_RTL)
	($(call prove_equal,$(addprefix $(RELEASE_1_0_RTL)/,$(RTL_FILES)),$(BUILD),$(PLACED_NETLIST),$(BUILD)/equiv_1_0)) \
	    2>&1 | tee $(LOGS)/equiv_1_0.log
	touch $@

# Placement picture
$(BUILD)/$(DESIGN)_place.png: $(PLACED_DEF) $(FLOW_DIR)/picture.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	test -s $@

# Four-state simulation of the RTL from reset
reset-check:
	@mkdir -p $(LOGS)
	$(run_reset_check) 2>&1 | tee $(LOGS)/reset_check.log

# Floorplan and scan targets of the placed design
PLACED_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
floorplan-check: $(PLACED_DEF)
	openroad -python -no_splash -exit scripts/check_floorplan.py $(PLACED_DEF) --lef $(PLACED_LEFS) 2>&1 \
        | tee $(LOGS)/floorplan_check.log

# Checks of every landing
test:
	bash scripts/run_tests.sh

clean:
	rm -rf $(BUILD)

# Placed density: every 60 um bin at 60% or under
density-check: $(PLACED)
	python3 $(FLOW_DIR)/density.py $(BUILD)/place_density.json | tee $(BUILD)/reports/place_density.rpt

# Routed slew at the SRAM inputs
PIN_SLEW_LIMIT := 0.1
macro-pin-check: $(FINAL_DB) $(BUILD)/6_route_slow.spef
	INPUT_DB=$(FINAL_DB) SPEF_FILE=$(BUILD)/6_route_slow.spef PIN_SLEW_LIMIT=$(PIN_SLEW_LIMIT) \
        REPORT=$(BUILD)/reports/macro_pins.rpt LIB_FILES="$(SLOW_LIB) $(FLOW_SRAM_LIBS)" \
        SDC_FILE=constraints/$(DESIGN)_func.sdc $(call run_layout,scripts/check_macro_pins.tcl) 2>&1 \
        | tee $(LOGS)/macro_pins.log

# Spare cells of the routed base
spare_check = INPUT_DB=$(1) REPORT=$(2) $(call run_layout,scripts/check_spares.tcl)
SPARE_CHECK := $(BUILD)/spare_check
FLOATING_SPARE_PIN := spare_module_0_nand2_1_0/B

spare-check: $(call as_built,$(FINAL_DB))
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(call spare_check,$(FINAL_DB),$(BUILD)/reports/spare_check.rpt) 2>&1 | tee $(LOGS)/spare_check.log

# The check must fail on a copy of the base with one spare gate input left floating, naming that
# pin and nothing else.
spare-check-fails: $(call as_built,$(FINAL_DB))
	rm -rf $(SPARE_CHECK)
	mkdir -p $(SPARE_CHECK)
	INPUT_DB=$(FINAL_DB) OUTPUT_DB=$(SPARE_CHECK)/floating.odb SPARE_PIN=$(FLOATING_SPARE_PIN) \
        $(call run_layout,tests/cases/float_spare_input.tcl) 2>&1 | tee $(SPARE_CHECK)/floating.log
	! ($(call spare_check,$(SPARE_CHECK)/floating.odb,$(SPARE_CHECK)/spare_check.rpt) 2>&1 \
        | tee $(SPARE_CHECK)/spare_check.log)
	grep -qxF 'FAIL $(FLOATING_SPARE_PIN): input floating' $(SPARE_CHECK)/spare_check.log
	grep -qxF 'spare check: 1 item failed' $(SPARE_CHECK)/spare_check.rpt
	@echo "spare check: refused the copy with $(FLOATING_SPARE_PIN) floating"

# The same floating input planted in a database in place, for sign-off's fault run on its own copy
# of the build. The database must be named on the command line, so that no plain make call damages
# a layout.
.PHONY: float-spare-input
float-spare-input:
	test -n "$(FLOAT_SPARE_DB)"
	INPUT_DB=$(FLOAT_SPARE_DB) OUTPUT_DB=$(FLOAT_SPARE_DB) SPARE_PIN=$(FLOATING_SPARE_PIN) \
        $(call run_layout,tests/cases/float_spare_input.tcl)

# Own timing of the routed layouts
# Sign-off's timer and extractor run in OpenROAD on the DEF, one mode and one corner a session. The
# layout tool's timer takes a port delay's reference pin at its early clock arrival for setup and
# its late one for hold, the opposite of sign-off, and its extractor gives the wires about a tenth
# more capacitance. Its figures were up to 0.43 ns from sign-off's (run 25), so the project's own
# timing runs in OpenROAD too, on the DEF and on its own extraction.
run_timing = openroad -threads $(THREADS) -no_init -no_splash -exit $(1)
TIMING_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_ANTENNA_LEFS)
TIMING_SCRIPTS := scripts/timing_session.tcl
timing_libs_slow = $(SLOW_LIB) $(SRAM_LIBS)
timing_libs_fast = $(FAST_LIB) $(SRAM_LIBS)
timing_rules_slow = $(RCX_RULES).max.calibre
timing_rules_fast = $(RCX_RULES).min.calibre

# Extraction of a routed layout, max rules at ss and min rules at ff
# $(call own_parasitics,DEF,FOLDER)
define own_parasitics
$(2)/slow.spef $(2)/fast.spef: $(2)/%.spef: $$(call as_built,$(1) $$(SRAM_ANTENNA_LEFS)) scripts/extract.tcl
	@mkdir -p $(2)
	DEF_FILE=$(1) LEF_FILES="$$(TIMING_LEFS)" RCX_RULES=$$(timing_rules_$$*) SPEF_FILE=$$@ \
        $$(call run_timing,scripts/extract.tcl) 2>&1 | tee $(2)/extract_$$*.log
	test -s $$@
endef
OWN_PARASITICS := $(BUILD)/parasitics
$(eval $(call own_parasitics,$(FINAL_DEF),$(OWN_PARASITICS)))

# Worst path of each class and the excepted endpoints
# One session for each mode and corner, setup at ss and hold at ff. The layout and the parasitics
# are parameters, so that the table can be made from sign-off's extraction too.
PATH_CLASS_DEF ?= $(FINAL_DEF)
PATH_CLASS_SLOW_SPEF ?= $(OWN_PARASITICS)/slow.spef
PATH_CLASS_FAST_SPEF ?= $(OWN_PARASITICS)/fast.spef
PATH_CLASS_DIR ?= $(BUILD)/path_classes
PATH_CLASS_TABLE ?= runs/11_path_classes_table.rst
PATH_CLASS_SESSIONS := func_slow shift_slow func_fast shift_fast
path_class_spef_slow = $(PATH_CLASS_SLOW_SPEF)
path_class_spef_fast = $(PATH_CLASS_FAST_SPEF)
session_mode = $(word 1,$(subst _, ,$*))
session_corner = $(word 2,$(subst _, ,$*))

$(PATH_CLASS_DIR)/%.tsv: FORCE $(call as_built,$(PATH_CLASS_SLOW_SPEF) $(PATH_CLASS_FAST_SPEF))
	@mkdir -p $(@D)
	DEF_FILE=$(PATH_CLASS_DEF) LEF_FILES="$(TIMING_LEFS)" SPEF_FILE=$(path_class_spef_$(session_corner)) \
        LIB_FILES="$(timing_libs_$(session_corner))" SDC_FILE=constraints/$(DESIGN)_$(session_mode).sdc \
        MODE=$(session_mode) CORNER=$(session_corner) REPORT=$@ \
        $(call run_timing,scripts/path_classes.tcl) 2>&1 | tee $(PATH_CLASS_DIR)/$*.log

path-classes: $(foreach session,$(PATH_CLASS_SESSIONS),$(PATH_CLASS_DIR)/$(session).tsv)
	python3 scripts/path_classes_table.py --database $(PATH_CLASS_DEF) \
        --slow-spef $(PATH_CLASS_SLOW_SPEF) --fast-spef $(PATH_CLASS_FAST_SPEF) --out $(PATH_CLASS_TABLE) $^

include eco/timing.mk
include flow/views.mk

# Own timing against sign-off's
# Revision A's worst path of each class and revision B's endpoints, with the fan-out of the handoff
# strobe register, which reaches the take gate's clock-gating check. Sign-off's reports of both
# layouts must stand in build/signoff. A figure more than 20 ps from sign-off's fails the table.
OWN_TIMING_TABLE := runs/25_own_timing_table.rst
OWN_TIMING_TOLERANCE := 0.020
OWN_TIMING_B := $(REVISION_B)/own_timing
OWN_TIMING_LISTS := $(NEW_ENDPOINTS) tests/cases/handoff_strobe_fanout.txt
OWN_TIMING_SHOWN := spare_between_down_sdfrtp_1_0/D spare_between_load_sdfrtp_1_0/D
SIGNOFF_A := build/signoff/$(DESIGN)
SIGNOFF_B := build/signoff/$(DESIGN)_eco
PATH_CLASS_REPORTS := $(foreach session,$(PATH_CLASS_SESSIONS),$(PATH_CLASS_DIR)/$(session).tsv)
$(eval $(call eco_timing_rules,$(REVISION_B_DEF),$(REVISION_B_PARASITICS),$(OWN_TIMING_LISTS),$(OWN_TIMING_B),own-timing-b))

# $(call compare_timing,CLASS_REPORTS,SIGNOFF_A,ENDPOINT_REPORTS,SIGNOFF_B,TABLE)
compare_timing = python3 scripts/own_timing_table.py --tolerance $(OWN_TIMING_TOLERANCE) \
    --classes $(1) --classes-signoff $(2)/timing --endpoints $(3) --endpoints-signoff $(4)/timing \
    $(addprefix --show ,$(OWN_TIMING_SHOWN)) \
    --parasitics $(OWN_PARASITICS)/slow.spef $(SIGNOFF_A)/parasitics/ss_100C_1v60.spef \
    --parasitics $(OWN_PARASITICS)/fast.spef $(SIGNOFF_A)/parasitics/ff_n40C_1v95.spef \
    --parasitics $(REVISION_B_PARASITICS)/slow.spef $(SIGNOFF_B)/parasitics/ss_100C_1v60.spef \
    --parasitics $(REVISION_B_PARASITICS)/fast.spef $(SIGNOFF_B)/parasitics/ff_n40C_1v95.spef --out $(5)

.PHONY: own-timing-table own-timing-check-fails
own-timing-table: $(call as_built,$(PATH_CLASS_REPORTS) $(OWN_TIMING_B)/slow.tsv $(OWN_TIMING_B)/fast.tsv)
	$(call compare_timing,$(PATH_CLASS_REPORTS),$(SIGNOFF_A),$(OWN_TIMING_B)/slow.tsv $(OWN_TIMING_B)/fast.tsv,$(SIGNOFF_B),$(OWN_TIMING_TABLE))

# The comparison must fail on setup figures timed with one net's capacitance doubled, on a missing
# sign-off report and on an own report with a line that does not parse, and write no table.
OWN_TIMING_CHECK := $(REVISION_B)/own_timing_check
SCALED_NET := saturate_down_odd_carry_spread
SCALED_ENDPOINT := spare_between_down_sdfrtp_1_0/D
own-timing-check-fails: $(call as_built,$(PATH_CLASS_REPORTS) $(OWN_TIMING_B)/slow.tsv $(OWN_TIMING_B)/fast.tsv)
	rm -rf $(OWN_TIMING_CHECK)
	mkdir -p $(OWN_TIMING_CHECK)
	python3 tests/cases/scale_spef_net.py --net $(SCALED_NET) --factor 2 $(REVISION_B_PARASITICS)/slow.spef \
        $(OWN_TIMING_CHECK)/scaled.spef
	DEF_FILE=$(REVISION_B_DEF) LEF_FILES="$(TIMING_LEFS)" LIB_FILES="$(timing_libs_slow)" \
        SPEF_FILE=$(OWN_TIMING_CHECK)/scaled.spef SDC_FILE=constraints/$(DESIGN)_$(ECO_TIMING_MODE).sdc \
        MODE=$(ECO_TIMING_MODE) CORNER=slow ENDPOINTS="$(OWN_TIMING_LISTS)" REPORT=$(OWN_TIMING_CHECK)/scaled.tsv \
        $(call run_timing,scripts/eco_timing.tcl) > $(OWN_TIMING_CHECK)/scaled_session.log 2>&1
	! $(call compare_timing,$(PATH_CLASS_REPORTS),$(SIGNOFF_A),$(OWN_TIMING_CHECK)/scaled.tsv $(OWN_TIMING_B)/fast.tsv,\
        $(SIGNOFF_B),$(OWN_TIMING_CHECK)/scaled.rst) > $(OWN_TIMING_CHECK)/scaled.log 2>&1
	grep -q '^FAIL $(SCALED_ENDPOINT): own ' $(OWN_TIMING_CHECK)/scaled.log
	! $(call compare_timing,$(PATH_CLASS_REPORTS),$(OWN_TIMING_CHECK)/no_signoff,$(OWN_TIMING_B)/slow.tsv \
        $(OWN_TIMING_B)/fast.tsv,$(SIGNOFF_B),$(OWN_TIMING_CHECK)/missing.rst) > $(OWN_TIMING_CHECK)/missing.log 2>&1
	grep -q 'sta.tsv is missing' $(OWN_TIMING_CHECK)/missing.log
	cp $(OWN_TIMING_B)/fast.tsv $(OWN_TIMING_CHECK)/garbled.tsv
	echo 'hold func fast not a report line' >> $(OWN_TIMING_CHECK)/garbled.tsv
	! $(call compare_timing,$(PATH_CLASS_REPORTS),$(SIGNOFF_A),$(OWN_TIMING_B)/slow.tsv $(OWN_TIMING_CHECK)/garbled.tsv,\
        $(SIGNOFF_B),$(OWN_TIMING_CHECK)/garbled.rst) > $(OWN_TIMING_CHECK)/garbled.log 2>&1
	grep -q 'cannot read line' $(OWN_TIMING_CHECK)/garbled.log
	test ! -e $(OWN_TIMING_CHECK)/scaled.rst -a ! -e $(OWN_TIMING_CHECK)/missing.rst -a ! -e $(OWN_TIMING_CHECK)/garbled.rst
	@echo "own timing: refused the doubled net, the missing report and the unread line"

# Sign-off's reports that the comparison reads, linked beside the own sessions
# Sign-off's copy of the build for its faults leaves build/signoff empty, so revision C's sign-off
# plants the doubled net against these links, made once A's and B's sign-off have run.
OWN_TIMING_REPORTS := $(OWN_TIMING_B)/signoff
SIGNOFF_REPORT_FILES := $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,timing/$(mode)/$(corner)/sta.tsv)) \
    parasitics/ss_100C_1v60.spef parasitics/ff_n40C_1v95.spef
.PHONY: own-timing-reports
own-timing-reports:
	rm -rf $(OWN_TIMING_REPORTS)
	$(foreach name,$(DESIGN) $(DESIGN)_eco,$(foreach file,$(SIGNOFF_REPORT_FILES),\
        mkdir -p $(dir $(OWN_TIMING_REPORTS)/$(name)/$(file)) && cp -l build/signoff/$(name)/$(file) $(OWN_TIMING_REPORTS)/$(name)/$(file) &&)) true

signoff-c: $(PATH_CLASS_REPORTS) $(OWN_TIMING_B)/slow.tsv $(OWN_TIMING_B)/fast.tsv own-timing-reports

# Power on the workload at the typical corner
# The database and netlist are parameters, so that the report can be made for a layout built in
# another folder. Revision B gets the same rules with its own patched testbench.
POWER_DB ?= $(FINAL_DB)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_DIR ?= $(BUILD)/power
POWER_DB_B ?= $(REVISION_B_DB)
POWER_NETLIST_B ?= $(REVISION_B_FINAL_NETLIST)
POWER_DIR_B ?= $(REVISION_B)/power
POWER_LIBS := $(TYPICAL_LIB) $(SRAM_LIBS)
POWER_INPUTS := $(POWER_LIBS) constraints/$(DESIGN)_func.sdc $(FLOW_DIR)/load.tcl scripts/power_report.tcl \
    scripts/power_table.py signoff/$(DESIGN).limits.toml
ACTIVITY_SCOPE := activity_tb/bench/dut
MIN_ANNOTATED := 0.95

# $(call power_report,DATABASE,ACTIVITY,FOLDER)
power_report = mkdir -p $(3)/logs && INPUT_DB=$(1) LIB_FILES="$(POWER_LIBS)" SDC_FILE=constraints/$(DESIGN)_func.sdc \
    RCX_RULES=$(RCX_RULES).nom.calibre ACTIVITY=$(2) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
    MIN_ANNOTATED=$(MIN_ANNOTATED) POWER_DIR=$(3) $(call run_layout,scripts/power_report.tcl) 2>&1 | tee $(3)/logs/power.log \
    && python3 scripts/power_table.py --instances $(3)/instances.tsv --groups $(3)/groups.json \
        --annotation $(3)/annotation.rpt --limits signoff/$(DESIGN).limits.toml --layout $(1) --activity $(2) \
        --out $(3)/power.tsv

# $(call power_rules,DATABASE,NETLIST,TESTBENCH_FOLDER,FOLDER,TARGET,TESTBENCH_PREREQUISITES)
define power_rules
$(4)/stamps/activity: FORCE $(2) $(6)
	$$(call stamp,activity,$(2) $$(call activity_sources,$(3)),$$(ACTIVITY_SCOPE),$(4)/stamps)

$(4)/workload.saif: $(4)/stamps/activity
	@mkdir -p $(4)/logs
	$$(call build_activity_bench,$(2),$(3),$(4)/bench) 2>&1 | tee $(4)/logs/activity_build.log
	$$(call run_activity_bench,$(4)/bench,$$@) 2>&1 | tee $(4)/logs/activity.log
	grep -q '^BENCH PASS' $(4)/logs/activity.log

$(4)/stamps/power: FORCE $(1) $(4)/workload.saif
	$$(call stamp,power,$(1) $(4)/workload.saif $$(POWER_INPUTS),$$(MIN_ANNOTATED),$(4)/stamps)

$(4)/power.tsv: $(4)/stamps/power
	$$(call power_report,$(1),$(4)/workload.saif,$(4))

.PHONY: $(5)
$(5): $(4)/power.tsv
endef
$(eval $(call power_rules,$(POWER_DB),$(POWER_NETLIST),tb,$(POWER_DIR),power-report,$(wildcard tb/*.sv)))
$(eval $(call power_rules,$(POWER_DB_B),$(POWER_NETLIST_B),$(REVISION_B_SOURCES)/tb,$(POWER_DIR_B),power-report-b,\
    $(REVISION_B_SOURCES)/applied))

# The power report must refuse a missing activity file, one it cannot read, and one that covers
# too few pins. The placed database serves, because the report checks the activity before it
# extracts the wires.
.PHONY: power-activity-check
POWER_CHECK := $(BUILD)/power_check
POWER_CHECK_DB ?= $(PLACED)
power-activity-check: $(POWER_CHECK_DB)
	rm -rf $(POWER_CHECK)
	mkdir -p $(POWER_CHECK)
	! ($(call power_report,$(POWER_CHECK_DB),$(POWER_CHECK)/none.saif,$(POWER_CHECK)/missing))
	grep -q 'activity file .* is missing or empty' $(POWER_CHECK)/missing/logs/power.log
	echo 'not an activity file' > $(POWER_CHECK)/garbage.saif
	! ($(call power_report,$(POWER_CHECK_DB),$(POWER_CHECK)/garbage.saif,$(POWER_CHECK)/garbage))
	test ! -e $(POWER_CHECK)/garbage/instances.tsv
	! ($(call power_report,$(POWER_CHECK_DB),tests/cases/power_few_pins.saif,$(POWER_CHECK)/few))
	grep -q 'of the pins are annotated from' $(POWER_CHECK)/few/logs/power.log
	@echo "power report: refused all three activity files"

# The base with its spare cells marked by group
SPARES_PICTURE := $(BUILD)/$(DESIGN)_spares.png
spares-picture: $(SPARES_PICTURE)
$(SPARES_PICTURE): $(FINAL_GDS) $(FINAL_DEF) scripts/spares_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/spares_picture.py --gds $(FINAL_GDS) --def $(FINAL_DEF) \
        --layer-properties $(PLATFORM_DIR)/sky130hd.lyp --out $@ 2>&1 | tee $(LOGS)/spares_picture.log

# Layouts of earlier releases
# Revisions A and B must build to the layouts of release 1.2, and all three revisions to those of
# release 1.3. Each check must also fail on a copy of one DEF with one character changed.
RELEASE_1_2_HASHES := runs/release_1_2_layouts.sha256
RELEASE_1_3_HASHES := runs/release_1_3_layouts.sha256
HASH_CHECK := $(BUILD)/hash_check
.PHONY: same-as-1.2 same-as-1.2-fails same-as-1.3 same-as-1.3-fails

# $(call layout_hashes,LIST,LOG)
layout_hashes = mkdir -p $(LOGS) && python3 scripts/layout_hashes.py --check $(1) --root build | tee $(2)

# $(call changed_layout,LIST,FILE) with FILE relative to build/
define changed_layout
	rm -rf $(HASH_CHECK) && mkdir -p $(HASH_CHECK)/$(dir $(2))
	sed '0,/^DESIGN uplink_sync ;/s//DESIGN uplink_synd ;/' build/$(2) > $(HASH_CHECK)/$(2)
	grep -F "$(2)" $(1) > $(HASH_CHECK)/list.sha256
	! python3 scripts/layout_hashes.py --check $(HASH_CHECK)/list.sha256 --root $(HASH_CHECK) \
        | tee $(HASH_CHECK)/check.log
	grep -q "^FAIL $(2)" $(HASH_CHECK)/check.log
endef

same-as-1.2: $(call as_built,$(FINAL_DEF) $(FINAL_GDS) $(REVISION_B_DEF) $(REVISION_B_GDS))
	$(call layout_hashes,$(RELEASE_1_2_HASHES),$(LOGS)/same_as_1.2.log)

same-as-1.2-fails: $(call as_built,$(FINAL_DEF))
	$(call changed_layout,$(RELEASE_1_2_HASHES),$(DESIGN)/6_final.def)

same-as-1.3: $(call as_built,$(FINAL_DEF) $(FINAL_GDS) $(REVISION_B_DEF) $(REVISION_B_GDS) $(REVISION_C_DEF) $(REVISION_C_GDS))
	$(call layout_hashes,$(RELEASE_1_3_HASHES),$(LOGS)/same_as_1.3.log)

same-as-1.3-fails: $(call as_built,$(REVISION_C_DEF))
	$(call changed_layout,$(RELEASE_1_3_HASHES),$(DESIGN)_c/6_final.def)

# Liberty models against the flat netlist
# Each revision's model of each mode and corner is timed in a wrapper that holds one instance of it,
# and the routed netlist on its SPEF in a second session, under the port constraints of the mode's
# SDC. Both are timed at the two ends of the stated input slew range and behind the specification's
# buf_4 driver. The flat netlist carries the SDC's derates and the model the chip's own, and the
# insertion delays are read without derates on both sides. A figure more than 10 ps or 1% from the
# flat netlist's, or more than 1 ps optimistic, fails unless scripts/model_differences.tsv names it
# with its cause. MODEL_VIEWS names another views folder under each revision's build.
MODEL_CHECK_NAMES := $(DESIGN) $(DESIGN)_b $(DESIGN)_c
MODEL_CHECK_MODES := func shift
MODEL_CHECK_CORNERS := ss tt ff
MODEL_VIEWS ?= views
MODEL_DIFFERENCES := scripts/model_differences.tsv
MODEL_CHECK_INPUTS := scripts/model_check.py scripts/model_arcs.tcl $(MODEL_DIFFERENCES)
MODEL_CHECK_SUMMARY := runs/34_model_check_table.rst
model_check_table = build/model_check/$(1)_$(2)_$(3).tsv
MODEL_CHECK_TABLES := $(foreach name,$(MODEL_CHECK_NAMES),$(foreach mode,$(MODEL_CHECK_MODES),\
    $(foreach corner,$(MODEL_CHECK_CORNERS),$(call model_check_table,$(name),$(mode),$(corner)))))

# $(call compare_model,NAME,MODE,CORNER,WORK) followed by further options
compare_model = python3 scripts/model_check.py compare --views build/$(1)/$(MODEL_VIEWS) --mode $(2) --corner $(3) \
    --name $(1) --sdc constraints/$(DESIGN)_$(2).sdc --differences $(MODEL_DIFFERENCES) --work $(4) --threads $(THREADS)

# $(call model_check_rules,NAME,MODE,CORNER)
define model_check_rules
$(call model_check_table,$(1),$(2),$(3)): $(addprefix build/$(1)/$(MODEL_VIEWS)/,$(DESIGN).v $(DESIGN)_$(3).spef \
        $(call model_lib_$(2),$(3))) constraints/$(DESIGN)_$(2).sdc $(MODEL_CHECK_INPUTS)
	@mkdir -p build/$(1)/model_check/$(2)_$(3) $$(@D)
	$$(call compare_model,$(1),$(2),$(3),build/$(1)/model_check/$(2)_$(3)) --table $$@ 2>&1 \
        | tee build/$(1)/model_check/check_$(2)_$(3).log
endef
$(foreach name,$(MODEL_CHECK_NAMES),$(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),\
    $(eval $(call model_check_rules,$(name),$(mode),$(corner))))))

.PHONY: model-check model-check-fails
model-check: $(MODEL_CHECK_TABLES)
	python3 scripts/model_check.py summary --out $(MODEL_CHECK_SUMMARY) $^

# The comparison must fail on a copy of revision A's slow functional model whose hold arc from
# handoff_strobe is 5% optimistic, naming that arc at each setting and nothing else.
MODEL_FAULT := build/$(DESIGN)/model_check_fails
MODEL_FAULT_PIN := handoff_strobe
model-check-fails: $(addprefix build/$(DESIGN)/$(MODEL_VIEWS)/$(DESIGN),.v _ss.spef _ss.lib) $(MODEL_CHECK_INPUTS)
	rm -rf $(MODEL_FAULT)
	mkdir -p $(MODEL_FAULT)
	python3 tests/cases/scale_model_arc.py --pin $(MODEL_FAULT_PIN) --timing-type hold_rising --table rise_constraint \
        --factor 0.95 build/$(DESIGN)/$(MODEL_VIEWS)/$(DESIGN)_ss.lib $(MODEL_FAULT)/$(DESIGN)_ss.lib
	! $(call compare_model,$(DESIGN),func,ss,$(MODEL_FAULT)) --model $(MODEL_FAULT)/$(DESIGN)_ss.lib \
        > $(MODEL_FAULT)/check.log 2>&1
	for setting in 0.0100000:0.0100000 0.2236070:0.2236070 buf_4; do \
        grep -q "^FAIL $$setting hold $(MODEL_FAULT_PIN) rise clk^: model " $(MODEL_FAULT)/check.log || exit 1; \
    done
	test $$(grep -c '^FAIL' $(MODEL_FAULT)/check.log) -eq 3
	@echo "model check: refused the model with $(MODEL_FAULT_PIN)'s hold arc 5% optimistic"

# Scan outputs read from the reference register and from the clock ports
# Setup at ss and hold at ff of the scan outputs on sign-off's extraction, once with the functional SDC
# as sign-off reads it and once with its port delays counted from the clk and pclk ports, as in the models.
OUTPUT_READINGS := build/output_readings
OUTPUT_READING_SDC := $(OUTPUT_READINGS)/clock_ports.sdc
reading_sdc_register := constraints/$(DESIGN)_func.sdc
reading_sdc_clock := $(OUTPUT_READING_SDC)
reading_config_$(DESIGN) := $(DESIGN)
reading_config_$(DESIGN)_b := $(DESIGN)_eco
reading_config_$(DESIGN)_c := $(DESIGN)_c
reading_spef_slow := ss_100C_1v60
reading_spef_fast := ff_n40C_1v95

$(OUTPUT_READING_SDC): constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	sed -E 's/\[at_mean_arrival (\w+)\]/[list -clock \1]/' $< > $@
	grep -q 'list -clock clk' $@

# $(call output_reading_rules,NAME,DEF)
define output_reading_rules
$(OUTPUT_READINGS)/$(1)_%.tsv: $(2) $(OUTPUT_READING_SDC) scripts/output_reading.tcl $(TIMING_SCRIPTS)
	DEF_FILE=$(2) LEF_FILES="$$(TIMING_LEFS)" LIB_FILES="$$(timing_libs_$$(lastword $$(subst _, ,$$*)))" \
        SPEF_FILE=build/signoff/$$(reading_config_$(1))/parasitics/$$(reading_spef_$$(lastword $$(subst _, ,$$*))).spef \
        SDC_FILE=$$(reading_sdc_$$(firstword $$(subst _, ,$$*))) REPORT=$$@ \
        $$(call run_timing,scripts/output_reading.tcl) > $(OUTPUT_READINGS)/$(1)_$$*.log 2>&1
endef
$(eval $(call output_reading_rules,$(DESIGN),$(FINAL_DEF)))
$(eval $(call output_reading_rules,$(DESIGN)_b,$(REVISION_B_DEF)))
$(eval $(call output_reading_rules,$(DESIGN)_c,$(REVISION_C_DEF)))

.PHONY: output-readings
output-readings: $(foreach name,$(MODEL_CHECK_NAMES),$(foreach reading,register_slow register_fast clock_slow clock_fast,\
    $(OUTPUT_READINGS)/$(name)_$(reading).tsv))
	@for report in $^; do sed "s|^|$$(basename $$report .tsv)\t|" $$report; done

# Integration trial of the hand-off views
include tools/integration.mk
# Core reset during bank and message store accesses
# The reset run on each revision's sources with a watch on the SRAM models' port 0
# (tb/sram_watch.sv): no access at a rising edge while rst_n is low, what was in flight when it
# fell, and the message loaded after each reset. Sign-off's bench cannot hold the watch, because
# it reaches inside the design, so it runs here alone.
RESET_RUN := build/reset_run
RESET_RUN_C := reset_core +then=reset_during_access

# $(call reset_run,RTL,BENCH_FOLDER,TEST,LOG) runs one test and prints its run time
reset_run = start=$$(date +%s); status=0; \
    $(call simulate_bench,$(1),$(2),$(3)) tb/sram_watch.sv > $(4) 2>&1 || status=$$?; \
    echo "$(3) on $(4): $$(( $$(date +%s) - start )) s, $$(grep -E '^(BENCH|cycles run)' $(4) | tr '\n' ' ')"; \
    exit $$status

# $(call reset_run_passes,RTL,BENCH_FOLDER,TEST,NAME)
define reset_run_passes
	$(call reset_run,$(1),$(2),$(3),$(RESET_RUN)/$(4).log)
	grep -qx "BENCH PASS" $(RESET_RUN)/$(4).log
	test $$(grep -c "^sram watch: rst_n fell .* in .*u_bank_" $(RESET_RUN)/$(4).log) -ge 8
	grep -q "^sram watch: message 2 after a reset checked" $(RESET_RUN)/$(4).log
endef

.PHONY: reset-run reset-run-fails
reset-run: tests/cases/reset_during_access.hex $(REVISION_B_SOURCES)/applied $(REVISION_C_SOURCES)/applied
	@mkdir -p $(RESET_RUN)
	$(call reset_run_passes,$(RTL_FILES),tb,reset_during_access,a)
	$(call reset_run_passes,$(REVISION_B_RTL),$(REVISION_B_SOURCES)/tb,reset_during_access,b)
	$(call reset_run_passes,$(REVISION_C_RTL),$(REVISION_C_SOURCES)/tb,$(RESET_RUN_C),c)

# $(call reset_run_fails_on,COPY,ERROR): the run must fail on the RTL with tests/cases/COPY.patch
# applied, with an error line that matches ERROR
define reset_run_fails_on
	rm -rf $(RESET_RUN)/$(1)
	mkdir -p $(RESET_RUN)/$(1)
	cp -r rtl $(RESET_RUN)/$(1)/
	patch -p0 --batch --no-backup-if-mismatch -d $(RESET_RUN)/$(1) < tests/cases/$(1).patch
	if ($(call reset_run,$(addprefix $(RESET_RUN)/$(1)/,$(RTL_FILES)),tb,reset_during_access,$(RESET_RUN)/$(1)/run.log)); \
        then echo "the reset_during_access run passed on $(1)"; exit 1; fi
	grep -q "^BENCH FAIL" $(RESET_RUN)/$(1)/run.log
	grep -m 3 "$(2)" $(RESET_RUN)/$(1)/run.log
endef

# The run must fail where the search remembers a later sweep through the reset and adds onto the
# banks in the next first sweep, at the comparison with the model, and the watch must refuse a
# message store that is written while rst_n is low.
RESET_COPIES := reset_keeps_adding store_write_in_reset
reset-run-fails: tests/cases/reset_during_access.hex $(RESET_COPIES:%=tests/cases/%.patch)
	@mkdir -p $(RESET_RUN)
	$(call reset_run_passes,$(RTL_FILES),tb,reset_during_access,a)
	$(call reset_run_fails_on,reset_keeps_adding,^ERROR.*reset_during_access at sample [0-9]* down PEAK_ENERGY)
	$(call reset_run_fails_on,store_write_in_reset,^ERROR: .*u_msg_store.* taken at a rising edge while rst_n is low)

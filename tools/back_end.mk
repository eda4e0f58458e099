# Clock tree, routing, final layout, hand-off views and sign-off

CTS_DB := $(BUILD)/5_cts.odb
ROUTE_DB := $(BUILD)/6_route.odb
FINAL_DB := $(BUILD)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
FINAL_NETLIST := $(BUILD)/6_final.v
FINAL_GDS := $(BUILD)/6_final.gds
FINAL_PICTURE := $(BUILD)/$(DESIGN).png

FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SRAM_ANTENNA_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/lef/$(sram).lef)
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# laypnr's tree builder trades skew for slack unless -max_skew bounds it. Its own slew aim of
# 163 ps at the slow corner gave clk a tree of 17 levels and 5.2 ns of latency. An aim of 200 ps
# lets a leaf drive 64 pins and keeps the typical corner under sign-off's 150 ps (250 ps gave 163).
CTS_ARGS := -max_skew 0.15 -max_slew 0.2

# Both corners in every session after placement. load.tcl reads LIB_FILES without a corner, so
# these stages leave it empty and read their libraries per corner.
two_corners = LIB_FILES= \
    SLOW_LIB_FILES="$(SLOW_LIB) $(FLOW_SRAM_LIBS)" \
    FAST_LIB_FILES="$(FAST_LIB) $(FLOW_SRAM_LIBS)"

.PHONY: cts route finish signoff signoff-a scan_shift

cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_PICTURE)

# SRAM LEF with antenna gate area
# The kit's SRAM LEFs carry no antenna values, so nets into them pass the antenna check while the
# GDS breaks the rule. Every input pin of this copy gets a gate area of 0.06 um2. Routing and
# sign-off both read it.
$(BUILD)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -E '/^\s*DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# Clock trees and timing repair
$(STAMPS)/cts: FORCE $(PLACED)
	$(call stamp,cts,$(PLACED) $(LAYOUT_COMMON) $(FAST_LIB) $(FLOW_DIR)/cts.tcl,$(THREADS) $(CTS_ARGS))

$(CTS_DB): $(STAMPS)/cts
	INPUT_DB=$(PLACED) CTS_ARGS="$(CTS_ARGS)" $(two_corners) \
        $(call run_layout,$(FLOW_DIR)/cts.tcl) 2>&1 | tee $(LOGS)/cts.log
	$(call unmatched_constraints,$(LOGS)/cts.log)

# Global and detailed routing
$(STAMPS)/route: FORCE $(CTS_DB) $(SRAM_ANTENNA_LEFS)
	$(call stamp,route,$(CTS_DB) $(LAYOUT_COMMON) $(FAST_LIB) $(SRAM_ANTENNA_LEFS) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/route_setup.tcl tools/route_check.tcl,$(THREADS))

# Global routing only warns where the reduced layer capacities overflow while free tracks remain,
# so laypnr's check_routability runs as a hook before detailed routing.
$(ROUTE_DB): $(STAMPS)/route
	INPUT_DB=$(CTS_DB) SRAM_ANTENNA_LEFS="$(SRAM_ANTENNA_LEFS)" PRE_DETAIL_ROUTE_TCL=tools/route_check.tcl \
        RCX_RULES_MAX=$(RCX_RULES).max.calibre RCX_RULES_MIN=$(RCX_RULES).min.calibre $(two_corners) \
        $(call run_layout,$(FLOW_DIR)/route.tcl) 2>&1 | tee $(LOGS)/route.log
	$(call unmatched_constraints,$(LOGS)/route.log)

# Fillers, fill and the final database
$(STAMPS)/finish: FORCE $(ROUTE_DB)
	$(call stamp,finish,$(ROUTE_DB) $(LAYOUT_COMMON) $(FLOW_DIR)/finish.tcl,$(THREADS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/finish
	INPUT_DB=$(ROUTE_DB) $(call run_layout,$(FLOW_DIR)/finish.tcl) 2>&1 | tee $(LOGS)/finish.log
	$(call unmatched_constraints,$(LOGS)/finish.log)

# GDS and picture
$(STAMPS)/gds: FORCE $(FINAL_DEF) $(SRAM_ANTENNA_LEFS)
	$(call stamp,gds,$(FINAL_DEF) $(SRAM_ANTENNA_LEFS) $(FLOW_DIR)/merge_gds.py,)

$(FINAL_GDS) $(FINAL_PICTURE) &: $(STAMPS)/gds
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(FINAL_DEF) \
        --lef $(LEF_FILES:$(KIT)/sky130_sram_macros/lef/%=$(BUILD)/lef/%) \
        --gds $(CELL_GDS) $(SRAM_GDS) \
        --technology $(PLATFORM_DIR)/sky130hd.lyt --layer-properties $(PLATFORM_DIR)/sky130hd.lyp \
        --out $(FINAL_GDS) --picture $(FINAL_PICTURE) 2>&1 | tee $(LOGS)/gds.log

# Abstract of the routed block for the hand-off views
# The other views are written in OpenROAD (flow/views.mk). The writer's header line gives way to
# the views' own, so that the abstract names no tool and a rebuild gives the same bytes. laypnr
# obstructs all of met5, supply straps included, so the met5 obstruction is cut back to the gaps
# between the straps before that.
# $(call abstract_rules,DATABASE,VIEWS,STAMPS,LOGS)
define abstract_rules
$(3)/view_abstract: FORCE $(1)
	$$(call stamp,view_abstract,$(1) $$(LAYOUT_COMMON) $$(FLOW_DIR)/views.tcl scripts/strap_obstructions.py \
        $$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef scripts/view_header.py,,$(3))

$(2)/$(DESIGN).lef: $(3)/view_abstract
	@mkdir -p $$(@D) $(2)_raw $(4)
	INPUT_DB=$(1) SDC_FILE=constraints/$(DESIGN)_func.sdc VIEW_LEF=$(2)_raw/$(DESIGN).lef \
        $$(call run_layout,$$(FLOW_DIR)/views.tcl) 2>&1 | tee $(4)/views_abstract.log
	python3 scripts/strap_obstructions.py --technology $$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
        $(2)_raw/$(DESIGN).lef $(2)_raw/$(DESIGN)_straps.lef
	python3 scripts/view_header.py lef $(2)_raw/$(DESIGN)_straps.lef $$@
endef

# Scan shift through every chain of the final netlist
scan_shift: $(FINAL_NETLIST)
	$(call shift_chains,$(FINAL_NETLIST),$(BUILD)/scan_shift) 2>&1 | tee $(LOGS)/scan_shift.log

# Sign-off of the whole flow, after the project's own checks
SIGNOFF_ARGS ?=
signoff: signoff-a signoff-b
signoff-a: $(FINAL_DEF) $(FINAL_GDS) $(NETLIST) $(SDC_MODES) $(SRAM_ANTENNA_LEFS) $(DESIGN_JSON) scan_shift reset-check floorplan-check density-check macro-pin-check spare-check
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log

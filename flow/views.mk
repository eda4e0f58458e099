# Hand-off views of the three revisions
# The parasitics are extracted in OpenROAD with the kit's OpenRCX rules, as sign-off extracts them,
# and each Liberty model is written from them in a session that holds its corner alone. The
# abstract comes from the layout tool (abstract_rules).
# OpenROAD writes a model's arcs at a zero input slew and without derates. Each arc is then replaced by
# a table of the flat netlist's own figures over the stated input slews, with the mode's derates in
# the setup and hold arcs (scripts/model_tables.py).

.PHONY: views views-release spef-check spef-check-fails

VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
view_libs_ss = $(SLOW_LIB) $(SRAM_LIBS)
view_libs_tt = $(TYPICAL_LIB) $(SRAM_LIBS)
view_libs_ff = $(FAST_LIB) $(SRAM_LIBS)
view_rc_ss = $(RCX_RULES).max.calibre
view_rc_tt = $(RCX_RULES).nom.calibre
view_rc_ff = $(RCX_RULES).min.calibre
view_cells_ss = $(SLOW_LIB)
view_cells_tt = $(TYPICAL_LIB)
view_cells_ff = $(FAST_LIB)

# The models time every port from its clock port, not from the mean clock arrival of the budgets.
# The tables take the port budgets of the mode's own SDC and the load that it sets on every output.
model_sdc_func := constraints/$(DESIGN)_model.sdc
model_sdc_shift := constraints/$(DESIGN)_model_shift.sdc
model_lib_func = $(DESIGN)_$(1).lib
model_lib_shift = $(DESIGN)_shift_$(1).lib
MODEL_LOAD := 0.020
VIEW_SCRIPTS := scripts/timing_session.tcl scripts/view_timing.tcl scripts/view_header.py
MODEL_TABLE_SCRIPTS := scripts/model_check.py scripts/model_arcs.tcl scripts/model_tables.py

# Every view in the order of the manifest, and the ones that views/NAME/ keeps
MODEL_NAMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_lib_$(mode),$(corner))))
VIEW_NAMES := $(DESIGN).lef $(DESIGN).gds $(DESIGN).v $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef) $(MODEL_NAMES)
KEPT_VIEWS := $(DESIGN).lef $(MODEL_NAMES) $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) manifest.sha256

# $(call model_rules,DEF,VIEWS,STAMPS,LOGS,MODE,CORNER)
define model_rules
$(3)/view_lib_$(5)_$(6): FORCE $(2)/$(DESIGN)_$(6).spef
	$$(call stamp,view_lib_$(5)_$(6),$(1) $(2)/$(DESIGN)_$(6).spef $$(TIMING_LEFS) $$(view_libs_$(6)) \
        $$(model_sdc_$(5)) $$(VIEW_SCRIPTS),$(6),$(3))

$(2)_raw/$(call model_lib_$(5),$(6)): $(3)/view_lib_$(5)_$(6)
	@mkdir -p $(2)_raw $(4)
	DEF_FILE=$(1) LEF_FILES="$$(TIMING_LEFS)" LIB_FILES="$$(view_libs_$(6))" SPEF_FILE=$(2)/$(DESIGN)_$(6).spef \
        SDC_FILE=$$(model_sdc_$(5)) LIBRARY_NAME=$$(basename $(call model_lib_$(5),$(6))) MODEL_FILE=$$@ \
        $$(call run_timing,scripts/view_timing.tcl) 2>&1 | tee $(4)/views_model_$(5)_$(6).log

# The flat netlist's figures for the tables
$(3)/view_figures_$(5)_$(6): FORCE $(2)/$(DESIGN).v $(2)/$(DESIGN)_$(6).spef
	$$(call stamp,view_figures_$(5)_$(6),$(2)/$(DESIGN).v $(2)/$(DESIGN)_$(6).spef constraints/$(DESIGN)_$(5).sdc \
        $$(MODEL_TABLE_SCRIPTS),$(6),$(3))

$(2)_raw/$$(basename $(call model_lib_$(5),$(6))).figures.tsv: $(3)/view_figures_$(5)_$(6)
	@mkdir -p $(2)_raw/figures_$(5)_$(6) $(4)
	python3 scripts/model_check.py characterize --views $(2) --corner $(6) --mode $(5) --name $(DESIGN) \
        --sdc constraints/$(DESIGN)_$(5).sdc --work $(2)_raw/figures_$(5)_$(6) --threads $$(THREADS) --out $$@ \
        2>&1 | tee $(4)/views_figures_$(5)_$(6).log

$(2)/$(call model_lib_$(5),$(6)): $(2)_raw/$(call model_lib_$(5),$(6)) \
        $(2)_raw/$$(basename $(call model_lib_$(5),$(6))).figures.tsv scripts/model_tables.py
	python3 scripts/model_tables.py --load $$(MODEL_LOAD) --cells $$(view_cells_$(6)) $$(wordlist 1,2,$$^) \
        $(2)_raw/$$(basename $(call model_lib_$(5),$(6))).tables.lib
	python3 scripts/view_header.py liberty $(2)_raw/$$(basename $(call model_lib_$(5),$(6))).tables.lib $$@
endef

# $(call view_rules,DEF,GDS,NETLIST,VIEWS,STAMPS,LOGS)
define view_rules
.PRECIOUS: $(5)/view_spef_% $(5)/view_lib_% $(5)/view_sdc_% $(5)/view_figures_%

$(4)/$(DESIGN).gds: $(2) scripts/view_gds.py scripts/layout_hashes.py
	@mkdir -p $$(@D)
	python3 scripts/view_gds.py $$< $$@

$(4)/$(DESIGN).v: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

# Parasitics
$(5)/view_spef_%: FORCE $(1) $$(SRAM_ANTENNA_LEFS)
	$$(call stamp,view_spef_$$*,$(1) $$(TIMING_LEFS) $$(view_rc_$$*) scripts/extract.tcl scripts/view_header.py,$$*,$(5))

$(4)/$(DESIGN)_%.spef: $(5)/view_spef_%
	@mkdir -p $$(@D) $(4)_raw $(6)
	DEF_FILE=$(1) LEF_FILES="$$(TIMING_LEFS)" RCX_RULES=$$(view_rc_$$*) SPEF_FILE=$(4)_raw/$(DESIGN)_$$*.spef \
        $$(call run_timing,scripts/extract.tcl) 2>&1 | tee $(6)/views_extract_$$*.log
	python3 scripts/view_header.py spef $(4)_raw/$(DESIGN)_$$*.spef $$@

# Liberty models
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call model_rules,$(1),$(4),$(5),$(6),$(mode),$(corner)))))

# Constraints of each mode
# The port budgets count from the register nearest the mean clock arrival, so the SDC is read back
# on the ss parasitics and written with that register named.
$(5)/view_sdc_%: FORCE $(4)/$(DESIGN)_ss.spef
	$$(call stamp,view_sdc_$$*,$(1) $(4)/$(DESIGN)_ss.spef $$(TIMING_LEFS) $$(view_libs_ss) constraints/$(DESIGN)_$$*.sdc $$(VIEW_SCRIPTS),$$*,$(5))

$(4)/$(DESIGN)_%.sdc: $(5)/view_sdc_%
	@mkdir -p $(4)_raw $(6)
	DEF_FILE=$(1) LEF_FILES="$$(TIMING_LEFS)" LIB_FILES="$$(view_libs_ss)" SPEF_FILE=$(4)/$(DESIGN)_ss.spef \
        SDC_FILE=constraints/$(DESIGN)_$$*.sdc MODE_SDC_FILE=$(4)_raw/$(DESIGN)_$$*.sdc \
        $$(call run_timing,scripts/view_timing.tcl) 2>&1 | tee $(6)/views_sdc_$$*.log
	python3 scripts/view_header.py sdc $(4)_raw/$(DESIGN)_$$*.sdc $$@

$(4)/manifest.sha256: $(addprefix $(4)/,$(VIEW_NAMES))
	cd $(4) && sha256sum $(VIEW_NAMES) > manifest.sha256

views: $(4)/manifest.sha256
endef

VIEWS := $(BUILD)/views
REVISION_B_VIEWS := $(REVISION_B)/views
REVISION_C_VIEWS := $(REVISION_C)/views

$(eval $(call view_rules,$(FINAL_DEF),$(FINAL_GDS),$(FINAL_NETLIST),$(VIEWS),$(STAMPS),$(LOGS)))
$(eval $(call abstract_rules,$(FINAL_DB),$(VIEWS),$(STAMPS),$(LOGS)))
$(eval $(call view_rules,$(REVISION_B_DEF),$(REVISION_B_GDS),$(REVISION_B_FINAL_NETLIST),$(REVISION_B_VIEWS),\
    $(REVISION_B_STAMPS),$(REVISION_B)/logs))
$(eval $(call abstract_rules,$(REVISION_B_DB),$(REVISION_B_VIEWS),$(REVISION_B_STAMPS),$(REVISION_B)/logs))
$(eval $(call view_rules,$(REVISION_C_DEF),$(REVISION_C_GDS),$(REVISION_C_FINAL_NETLIST),$(REVISION_C_VIEWS),\
    $(REVISION_C_STAMPS),$(REVISION_C)/logs))
$(eval $(call abstract_rules,$(REVISION_C_DB),$(REVISION_C_VIEWS),$(REVISION_C_STAMPS),$(REVISION_C)/logs))

# Sign-off compares the kept views with these, so each revision's views are built first.
signoff-a: $(VIEWS)/manifest.sha256
signoff-b: $(REVISION_B_VIEWS)/manifest.sha256
signoff-c: $(REVISION_C_VIEWS)/manifest.sha256

# Kept views
# The netlist, the GDS and the SPEFs are kept by their line in the manifest alone.
VIEW_REVISIONS := $(DESIGN) $(DESIGN)_b $(DESIGN)_c
views-release: $(VIEWS)/manifest.sha256 $(REVISION_B_VIEWS)/manifest.sha256 $(REVISION_C_VIEWS)/manifest.sha256
	for name in $(VIEW_REVISIONS); do \
        rm -rf views/$$name && mkdir -p views/$$name && cp $(addprefix build/$$name/views/,$(KEPT_VIEWS)) views/$$name/; \
    done

# Parasitics against sign-off's extraction
# Sign-off's own SPEFs of each revision stand in build/signoff/CONFIGURATION/parasitics after a
# sign-off run. The long nets are the 500 of largest total capacitance in sign-off's extraction.
SPEF_TOLERANCE := 0.01
SPEF_LONG_NETS := 500
SPEF_CHECK_TABLE := build/spef_check.rst
signoff_corner_ss := ss_100C_1v60
signoff_corner_tt := tt_025C_1v80
signoff_corner_ff := ff_n40C_1v95
spef_pairs = $(foreach corner,$(VIEW_CORNERS),--pair $(2)/$(corner) $(1)/$(DESIGN)_$(corner).spef \
    build/signoff/$(2)/parasitics/$(signoff_corner_$(corner)).spef)
SPEF_PAIRS := $(call spef_pairs,$(VIEWS),$(DESIGN)) $(call spef_pairs,$(REVISION_B_VIEWS),$(DESIGN)_eco) \
    $(call spef_pairs,$(REVISION_C_VIEWS),$(DESIGN)_c)
spef_check = python3 scripts/spef_check.py --tolerance $(SPEF_TOLERANCE) --long-nets $(SPEF_LONG_NETS)

spef-check: $(foreach views,$(VIEWS) $(REVISION_B_VIEWS) $(REVISION_C_VIEWS),$(addprefix $(views)/$(DESIGN)_,$(addsuffix .spef,$(VIEW_CORNERS))))
	$(spef_check) $(SPEF_PAIRS) --table $(SPEF_CHECK_TABLE) 2>&1 | tee $(LOGS)/spef_check.log

# The check must fail on revision A's ss parasitics with one long net's capacitance raised by 2%,
# naming that net, and on a missing SPEF.
SPEF_CHECK := $(BUILD)/spef_check
SPEF_SCALED_NET := clknet_0_clk
spef-check-fails: $(VIEWS)/$(DESIGN)_ss.spef
	rm -rf $(SPEF_CHECK) && mkdir -p $(SPEF_CHECK)
	python3 tests/cases/scale_spef_net.py --net $(SPEF_SCALED_NET) --factor 1.02 $< $(SPEF_CHECK)/scaled.spef
	! $(spef_check) --pair scaled $(SPEF_CHECK)/scaled.spef build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef \
        > $(SPEF_CHECK)/scaled.log 2>&1
	grep -qF 'FAIL scaled net $(SPEF_SCALED_NET):' $(SPEF_CHECK)/scaled.log
	! $(spef_check) --pair missing $(SPEF_CHECK)/none.spef build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef \
        > $(SPEF_CHECK)/missing.log 2>&1
	grep -q 'cannot read' $(SPEF_CHECK)/missing.log
	@echo "spef check: refused the scaled net and the missing file"

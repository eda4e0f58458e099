# Own timing of a change's endpoints on the layout that its ECO wrote

ECO_TIMING_MODE := func
ECO_TIMING_INPUTS := scripts/eco_timing.tcl $(TIMING_SCRIPTS) constraints/$(DESIGN)_$(ECO_TIMING_MODE).sdc

# Setup at ss and hold at ff, one corner a session, in the functional mode and on the project's own
# extraction of the DEF
# $(call eco_timing_rules,DEF,PARASITICS_FOLDER,ENDPOINT_LISTS,FOLDER,TARGET)
define eco_timing_rules
$(4)/slow.tsv $(4)/fast.tsv: $(4)/%.tsv: $$(call as_built,$(1) $(2)/%.spef $(3)) $$(ECO_TIMING_INPUTS)
	@mkdir -p $(4)
	DEF_FILE=$(1) LEF_FILES="$$(TIMING_LEFS)" LIB_FILES="$$(timing_libs_$$*)" SPEF_FILE=$(2)/$$*.spef \
        SDC_FILE=constraints/$$(DESIGN)_$$(ECO_TIMING_MODE).sdc MODE=$$(ECO_TIMING_MODE) CORNER=$$* \
        ENDPOINTS="$(3)" REPORT=$$@ $$(call run_timing,scripts/eco_timing.tcl) 2>&1 | tee $(4)/$$*.log

$(4)/endpoints.rpt: $(4)/slow.tsv $(4)/fast.tsv scripts/endpoint_table.py
	python3 scripts/endpoint_table.py --setup $(4)/slow.tsv --hold $(4)/fast.tsv --positive --out $$@

.PHONY: $(5)
$(5): $(4)/endpoints.rpt
	cat $$<
endef

# The table must fail where one new endpoint misses setup.
.PHONY: eco-timing-fails
eco-timing-fails:
	@mkdir -p $(BUILD)/eco_timing_check
	! python3 scripts/endpoint_table.py --setup tests/cases/endpoints_setup_missed.tsv \
        --hold tests/cases/endpoints_hold_met.tsv --positive --out $(BUILD)/eco_timing_check/endpoints.rpt \
        > $(BUILD)/eco_timing_check/check.log 2>&1
	cat $(BUILD)/eco_timing_check/check.log
	grep -q "^FAIL u_search_down.u_update_even.sum_q\[1\]\$$_DFF_P_/D: setup slack -0.012 ns" $(BUILD)/eco_timing_check/check.log

# Revision B
REVISION_B_PARASITICS := $(REVISION_B)/parasitics
$(eval $(call own_parasitics,$(REVISION_B_DEF),$(REVISION_B_PARASITICS)))
$(eval $(call eco_timing_rules,$(REVISION_B_DEF),$(REVISION_B_PARASITICS),$(NEW_ENDPOINTS),$(REVISION_B)/timing,eco-timing-b))

# Revision C
REVISION_C_PARASITICS := $(REVISION_C)/parasitics
$(eval $(call own_parasitics,$(REVISION_C_DEF),$(REVISION_C_PARASITICS)))
$(eval $(call eco_timing_rules,$(REVISION_C_DEF),$(REVISION_C_PARASITICS),$(REVISION_C_ENDPOINTS),$(REVISION_C)/timing,eco-timing-c))

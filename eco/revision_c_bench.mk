# Revision C's own testbench runs: the strobe filter and lock_lost on the patched sources, and on
# copies that each lack part of the change

REVISION_C_TB := $(REVISION_C_SOURCES)/tb
REVISION_C_RUNS := $(REVISION_C)/runs

# $(call run_c_bench,RTL,TEST,LOG) runs one test and prints its run time
run_c_bench = start=$$(date +%s); status=0; \
    $(call simulate_bench,$(1),$(REVISION_C_TB),$(2)) > $(3) 2>&1 || status=$$?; \
    echo "$(2) on $(dir $(3)): $$(( $$(date +%s) - start )) s, $$(grep -E '^(BENCH|cycles run)' $(3) | tr '\n' ' ')"; \
    exit $$status

# $(call fails_on_copy,COPY,TEST,ERROR): TEST must fail on the RTL with tests/cases/COPY.patch
# applied, with an ERROR line that matches ERROR
define fails_on_copy
	rm -rf $(REVISION_C_RUNS)/$(1)
	mkdir -p $(REVISION_C_RUNS)/$(1)
	cp -r $(REVISION_C_SOURCES)/rtl $(REVISION_C_RUNS)/$(1)/
	patch -p0 --batch --no-backup-if-mismatch -d $(REVISION_C_RUNS)/$(1) < tests/cases/$(1).patch
	if ($(call run_c_bench,$(addprefix $(REVISION_C_RUNS)/$(1)/,$(RTL_FILES)),$(2),$(REVISION_C_RUNS)/$(1)/$(2).log)); \
        then echo "the $(2) run passed on $(1)"; exit 1; fi
	grep -q "^BENCH FAIL" $(REVISION_C_RUNS)/$(1)/$(2).log
	grep -m 3 "^ERROR.*$(3)" $(REVISION_C_RUNS)/$(1)/$(2).log
endef

# $(call passes_intact,TEST)
define passes_intact
	@mkdir -p $(REVISION_C_RUNS)/intact
	$(call run_c_bench,$(REVISION_C_RTL),$(1),$(REVISION_C_RUNS)/intact/$(1).log)
	grep -qx "BENCH PASS" $(REVISION_C_RUNS)/intact/$(1).log
endef

.PHONY: revision-c-bench revision-c-filter-fails revision-c-lock-lost-fails

revision-c-bench: $(REVISION_C_SOURCES)/applied tests/cases/strobe_filter.hex tests/cases/lock_lost.hex
	$(call passes_intact,strobe_filter)
	$(call passes_intact,lock_lost)

# The filter run fails where a one-cycle strobe gives a word.
revision-c-filter-fails: $(REVISION_C_SOURCES)/applied tests/cases/strobe_filter.hex \
        tests/cases/no_strobe_filter.patch
	$(call passes_intact,strobe_filter)
	$(call fails_on_copy,no_strobe_filter,strobe_filter,one-cycle strobes gave words)

# The lock-loss run fails where the flag is never set, where the count passing 8 on its way up
# sets it, where a clear in the cycle of the loss wins, where a start, a stop or a search sets it,
# and where a write of bit 6 never clears the downlink's flag.
LOCK_LOST_COPIES := no_lock_lost lock_lost_without_locked lock_lost_clear_wins lock_lost_on_every_fall \
    lock_lost_down_clear_stuck

revision-c-lock-lost-fails: $(REVISION_C_SOURCES)/applied tests/cases/lock_lost.hex \
        $(LOCK_LOST_COPIES:%=tests/cases/%.patch)
	$(call passes_intact,lock_lost)
	$(call fails_on_copy,no_lock_lost,lock_lost,lock_lost clear after a clear in the cycle of the loss)
	$(call fails_on_copy,lock_lost_without_locked,lock_lost,lock_lost must read 0)
	$(call fails_on_copy,lock_lost_clear_wins,lock_lost,lock_lost clear after a clear in the cycle of the loss)
	$(call fails_on_copy,lock_lost_on_every_fall,lock_lost,load STATUS (0x200) read 0x00000044)
	$(call fails_on_copy,lock_lost_down_clear_stuck,lock_lost,down STATUS (0x100) read 0x00000054)

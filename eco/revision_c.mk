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

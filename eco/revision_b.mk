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

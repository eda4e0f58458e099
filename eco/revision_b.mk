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

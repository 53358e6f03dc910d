# ==============================================================================
# rules.mk : make rules of the compact derivative
# ==============================================================================
# Included at the end of the Makefile. The derivation of the outline and the
# pin table read release 1.0's and ECO 1's final layouts, rebuilt from
# committed files by their own rules; their results are committed, and the
# flow reads only those, so the outline stays frozen when either layout is
# rebuilt. Run 'make OUTLINE=compact outline-derive' to write them again.

RELEASE_FINAL := build/be/vt_recovery/vt_recovery
ECO1_FINAL    := build/eco1/be/eco1/eco1
DERIVE_DIR    := $(BUILD_ROOT)/derive
OUTLINE_DIR   := outlines/$(OUTLINE)

# The derivative's own limits: least core width for the x = 120 um VSS pads and
# their straps (2,304 sites), and greatest for the die goal of 12,400 um2 at
# the 92.340 um die height, less the two 2.16 um margins
CORE_WIDTH_MIN := 124.416
CORE_WIDTH_MAX := 129.97
REGION_DENSITY := 0.65

.PHONY: outline-derive
outline-derive:
	$(MAKE) --no-print-directory OUTLINE= GRADE= ECO= $(RELEASE_FINAL).odb
	$(MAKE) --no-print-directory OUTLINE= GRADE= ECO=1 $(ECO1_FINAL).odb
	@mkdir -p $(DERIVE_DIR)
	$(call layout,$(DERIVE_DIR),$(FLOW_SCRIPTS)/region_area.tcl,region_area_release,INPUT=$(RELEASE_FINAL).odb \
	    REGION_TABLE=$(OUTLINE_DIR)/regions_release.txt)
	$(call layout,$(DERIVE_DIR),$(FLOW_SCRIPTS)/region_area.tcl,region_area_eco1,INPUT=$(ECO1_FINAL).odb \
	    REGION_TABLE=$(OUTLINE_DIR)/regions_eco1.txt)
	python3 $(FLOW_SCRIPTS)/derive_outline.py \
	    --table $(OUTLINE_DIR)/regions_eco1.txt --release-table $(OUTLINE_DIR)/regions_release.txt \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	    --density $(REGION_DENSITY) --min-core $(CORE_WIDTH_MIN) --max-core $(CORE_WIDTH_MAX) \
	    --source "the region tables of release 1.0 (final DEF $$(sha256sum $(RELEASE_FINAL).def | cut -c1-8)) and ECO 1 (final DEF $$(sha256sum $(ECO1_FINAL).def | cut -c1-8))" \
	    --out $(OUTLINE_DIR)/outline.tcl | tee $(OUTLINE_DIR)/derivation.txt
	python3 $(FLOW_SCRIPTS)/pin_table.py $(RELEASE_FINAL).def \
	    --source "release 1.0 (final DEF $$(sha256sum $(RELEASE_FINAL).def | cut -c1-8))" \
	    --out $(PIN_TABLE)

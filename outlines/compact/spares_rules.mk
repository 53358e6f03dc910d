# ==============================================================================
# spares_rules.mk : make rules of the compact derivative's spare base
# ==============================================================================
# Included by the derivative's rules for BASE=spares.

.PHONY: spares

SPARES_INPUT := $(VT_DIR)/vt_recovery.odb

# ------------------------------------------------------------------------------
# Spare groups on the derivative's final layout
# ------------------------------------------------------------------------------
spares: $(FINAL_DB)

$(SPARES_DIR)/inputs.sha: $(SPARES_INPUT) FORCE
	$(call stamp,$(SPARES_INPUT) $(BE_COMMON) $(OUTLINE_FILE) $(FLOW_SCRIPTS)/spare_base.tcl $(FLOW_SCRIPTS)/report_vt.tcl,$(LAYOUT_VERSION))

$(FINAL_DB): $(SPARES_DIR)/inputs.sha
	$(call layout,$(SPARES_DIR),$(FLOW_SCRIPTS)/spare_base.tcl,spares,$(BE_ENV) INPUT=$(SPARES_INPUT) OUTLINE_FILE=$(OUTLINE_FILE))
	@cat $(SPARES_DIR)/spares_before.summary $(SPARES_DIR)/spares.summary

$(FINAL_DEF): $(FINAL_DB) ;

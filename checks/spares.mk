# ==============================================================================
# spares.mk
# Make rules of the spare group and local density checks
# ==============================================================================
# Included by checks/checks.mk. Both read the final database of the layout
# that the make variables select.

.PHONY: check-spares check-density

# The spare stage writes its table of group centres beside the base's
# database. A layout after a metal-only change names its base's table, and
# lists in SPARES_USED the spares that the change took.
SPARE_GROUPS  ?= $(dir $(CHECK_FINAL_DB))spares_groups.txt
SPARES_USED   ?=
DENSITY_LIMIT ?= 65

check-spares check-density: private THREADS := 4

check-spares: $(CHECK_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)/spares
	@( $(call layout,$(CHECKS_BUILD)/spares,checks/spare_check.tcl,spare_check,INPUT=$(CHECK_FINAL_DB) \
	   GROUP_TABLE=$(SPARE_GROUPS) USED_SPARES=$(SPARES_USED)) ) > /dev/null; \
	status=$$?; \
	grep -E '^(ok|FAIL) |spare_check: |ERROR|^Error' $(CHECKS_BUILD)/spares/spare_check.log; \
	exit $$status

# The outline's regions were sized for this density, and the final layout
# is held to it, since placement, the clock tree and repair can raise it.
check-density: $(CHECK_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)/density
	@( $(call layout,$(CHECKS_BUILD)/density,checks/density_check.tcl,density_check,INPUT=$(CHECK_FINAL_DB) \
	   OUTLINE_FILE=$(OUTLINE_FILE) DENSITY_LIMIT=$(DENSITY_LIMIT)) ) > /dev/null; \
	status=$$?; \
	grep -E '^(ok|FAIL) |^      region|density_check: |ERROR|^Error' $(CHECKS_BUILD)/density/density_check.log; \
	exit $$status

# A metal-only change alters only the layers in MAY_CHANGE_LAYERS, names from
# the kit's layer properties; every other layer of its GDS, first metal,
# supply metal and base layers among them, must equal the base's.
CHANGED_MASKS     ?=
MAY_CHANGE_LAYERS ?=

.PHONY: check-held-layers

check-held-layers: $(CHANGED_MASKS)
	python3 checks/held_layers_check.py $(CHANGED_MASKS) --may-change $(MAY_CHANGE_LAYERS)

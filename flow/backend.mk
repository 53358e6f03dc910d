# ==============================================================================
# backend.mk : clock tree, routing, ECO, Vt recovery and hand-off views
# ==============================================================================
# Included by the Makefile after tools/tools.mk. Each stage starts from the
# database of the one before and reruns only when the stamp of its inputs
# changes.

.PHONY: cts groute route eco vt_recovery views picture backend

ifndef CTS_OPTIONS
$(error CTS_OPTIONS is unset: include tools/backend_options.mk ahead of this file)
endif

BE_BUILD  ?= build/be
SHIFT_SDC ?= constraints/shift.sdc
OPENROAD  ?= openroad

CTS_DIR    := $(BE_BUILD)/cts
GROUTE_DIR := $(BE_BUILD)/groute
ROUTE_DIR  := $(BE_BUILD)/route
ECO_DIR    := $(BE_BUILD)/eco
VT_DIR     := $(BE_BUILD)/vt_recovery
VIEWS_DIR  ?= $(BE_BUILD)/views

# The final layout: Vt recovery's, or an ECO's stage
FINAL_DB  ?= $(VT_DIR)/vt_recovery.odb
FINAL_DEF ?= $(VT_DIR)/vt_recovery.def

DESIGN := feldspar_fti

BE_COMMON = $(FLOW_SCRIPTS)/backend.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk tools/backend_options.mk
BE_ENV    = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC)

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------
# Hold is repaired 15 ps past zero at the fast corner, for the step from
# estimated to extracted wires and for the flat timing of the ASIC.
HOLD_MARGIN := 15

# On extracted wires the ECO keeps only the few ps that flat timing of the
# ASIC takes off hold inside the block.
ECO_HOLD_MARGIN := 5

# Setup slack that timing repair aims for in every stage. Release 1.0 closed
# with margin to spare at none; a faster grade sets its Vt recovery margin
# here, so that recovery has slack to keep.
REPAIR_SETUP_MARGIN ?= 0

# Share of the routing capacity held back in global routing, below and above
# M4
ROUTE_ADJUSTMENT_LOW  := 0.25
ROUTE_ADJUSTMENT_HIGH := 0.10

# Swaps to RVT keep 47 ps of setup slack, 5% of the 941 ps period, so that the
# signed-off layout keeps the margin that placement was closed to. The hold
# margin is the ECO's.
VT_SETUP_MARGIN ?= 47
VT_HOLD_MARGIN  := $(ECO_HOLD_MARGIN)

# The clock tree is built to the clock-pin slew limit of the typical corner
# at the slow one, and its skew is bounded by the limit on port registers.
CLOCK_SLEW := 60
CLOCK_SKEW := 30

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.odb $(BE_COMMON) $(FLOW_SCRIPTS)/cts.tcl,$(LAYOUT_VERSION) $(HOLD_MARGIN) $(REPAIR_SETUP_MARGIN) $(CTS_OPTIONS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	$(call layout,$(CTS_DIR),$(FLOW_SCRIPTS)/cts.tcl,cts,$(BE_ENV) INPUT=$(PLACE_DIR)/place.odb HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) CTS_OPTIONS="$(CTS_OPTIONS)")
	@cat $(CTS_DIR)/cts.summary

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
groute: $(GROUTE_DIR)/groute.odb

$(GROUTE_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.odb $(BE_COMMON) $(FLOW_SCRIPTS)/groute.tcl,$(LAYOUT_VERSION) $(HOLD_MARGIN) $(REPAIR_SETUP_MARGIN) $(ROUTE_ADJUSTMENT_LOW) $(ROUTE_ADJUSTMENT_HIGH))

$(GROUTE_DIR)/groute.odb: $(GROUTE_DIR)/inputs.sha
	$(call layout,$(GROUTE_DIR),$(FLOW_SCRIPTS)/groute.tcl,groute,$(BE_ENV) INPUT=$(CTS_DIR)/cts.odb HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) ROUTE_ADJUSTMENT_LOW=$(ROUTE_ADJUSTMENT_LOW) ROUTE_ADJUSTMENT_HIGH=$(ROUTE_ADJUSTMENT_HIGH))
	@cat $(GROUTE_DIR)/groute_before.summary $(GROUTE_DIR)/groute.summary

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha: $(GROUTE_DIR)/groute.odb FORCE
	$(call stamp,$(GROUTE_DIR)/groute.odb $(BE_COMMON) $(FLOW_SCRIPTS)/route.tcl,$(LAYOUT_VERSION))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	$(call layout,$(ROUTE_DIR),$(FLOW_SCRIPTS)/route.tcl,route,$(BE_ENV) INPUT=$(GROUTE_DIR)/groute.odb)
	@cat $(ROUTE_DIR)/route.summary

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/route.odb $(BE_COMMON) $(FLOW_SCRIPTS)/eco.tcl,$(LAYOUT_VERSION) $(ECO_HOLD_MARGIN) $(REPAIR_SETUP_MARGIN))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	$(call layout,$(ECO_DIR),$(FLOW_SCRIPTS)/eco.tcl,eco,$(BE_ENV) INPUT=$(ROUTE_DIR)/route.odb HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(REPAIR_SETUP_MARGIN))
	@cat $(ECO_DIR)/eco_before.summary $(ECO_DIR)/eco.summary

# ------------------------------------------------------------------------------
# Vt recovery on the closed database
# ------------------------------------------------------------------------------
# Its database and DEF are the final layout, also where no cell could be
# swapped.
vt_recovery: $(VT_DIR)/vt_recovery.odb

$(VT_DIR)/inputs.sha: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,$(ECO_DIR)/eco.odb $(BE_COMMON) $(FLOW_SCRIPTS)/vt_recovery.tcl $(FLOW_SCRIPTS)/report_vt.tcl,$(LAYOUT_VERSION) $(VT_SETUP_MARGIN) $(VT_HOLD_MARGIN))

$(VT_DIR)/vt_recovery.odb: $(VT_DIR)/inputs.sha
	$(call layout,$(VT_DIR),$(FLOW_SCRIPTS)/vt_recovery.tcl,vt_recovery,$(BE_ENV) INPUT=$(ECO_DIR)/eco.odb SETUP_MARGIN=$(VT_SETUP_MARGIN) HOLD_MARGIN=$(VT_HOLD_MARGIN))
	@cat $(VT_DIR)/vt_before.summary $(VT_DIR)/vt_recovery.summary $(VT_DIR)/vt_recovery.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
VIEW_CORNERS := ss tt ff

views: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) picture

# Netlist, abstract, parasitics and constraints
$(VIEWS_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(BE_COMMON) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/report_units.tcl,$(LAYOUT_VERSION))

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/inputs.sha
	$(call layout,$(VIEWS_DIR),$(FLOW_SCRIPTS)/finish.tcl,finish,$(BE_ENV) INPUT=$(FINAL_DB))
	@cat $(VIEWS_DIR)/finish.summary

# Liberty, one corner a session, from constraints without driving cells,
# which the model would otherwise count into every arc
$(VIEWS_DIR)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

.PRECIOUS: $(VIEWS_DIR)/lib_%.sha

$(VIEWS_DIR)/lib_%.sha: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/views.sdc FORCE
	$(call stamp,$(FINAL_DB) $(VIEWS_DIR)/views.sdc $(VIEWS_DIR)/$(DESIGN)_$*.spef $(FLOW_SCRIPTS)/backend.tcl $(FLOW_SCRIPTS)/views.tcl,$(LAYOUT_VERSION) $*)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/lib_%.sha
	$(call layout,$(VIEWS_DIR),$(FLOW_SCRIPTS)/views.tcl,views_$*,PLATFORM_DIR=$(PLATFORM_DIR) INPUT=$(FINAL_DB) VIEW_CORNER=$* SDC_VIEWS=$(VIEWS_DIR)/views.sdc VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef)

# GDS: the kit's cell layouts merged into the routed DEF; the SRAMs have no
# layout in the kit and stay black boxes
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(VIEWS_DIR)/gds.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DEF) $(FLOW_SCRIPTS)/gds_merge.py,$(LEF_FILES) $(GDS_FILES))

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/gds.sha
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_merge.py \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --def $(FINAL_DEF) \
	    --lef $(LEF_FILES) \
	    --gds $(GDS_FILES) \
	    --allow-empty '^fakeram' \
	    --out $@ > $(VIEWS_DIR)/gds.log 2>&1 || { tail -20 $(VIEWS_DIR)/gds.log; exit 1; }
	@tail -1 $(VIEWS_DIR)/gds.log

# Picture
picture: $(VIEWS_DIR)/$(DESIGN).png

$(VIEWS_DIR)/picture.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DEF) $(FLOW_SCRIPTS)/picture.tcl,)

$(VIEWS_DIR)/$(DESIGN).png: $(VIEWS_DIR)/picture.sha
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ \
	    $(OPENROAD) -exit $(FLOW_SCRIPTS)/picture.tcl > $(VIEWS_DIR)/picture.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; tail -5 $(VIEWS_DIR)/picture.log; exit 1; }

backend: views

# ==============================================================================
# checks.mk
# Make rules of the project's own checks
# ==============================================================================
# Included by the Makefile after tools/tools.mk. The inputs default to the
# flow's stage folders and can be set on the command line.

.PHONY: checks check-floorplan check-vt-placed check-vt-final check-clocks \
        check-scan check-xprop-rtl check-xprop-netlist check-footprint

CHECKS_BUILD    ?= build/checks
BACKEND_BUILD   ?= build/be
DESIGN_JSON     ?= design.json
CHECK_PLACED_DB ?= $(FLOW_BUILD)/global_place/global_place.odb
CHECK_FINAL_DB  ?= $(BACKEND_BUILD)/vt_recovery/vt_recovery.odb
CHECK_FINAL_DEF ?= $(BACKEND_BUILD)/vt_recovery/vt_recovery.def
CHECK_NETLIST   ?= $(BACKEND_BUILD)/views/feldspar_fti.v
CHECK_SDC       ?= $(FUNC_SDC)
CHECK_SPEF_SS   ?= $(BACKEND_BUILD)/views/feldspar_fti_ss.spef
CHECK_SPEF_FF   ?= $(BACKEND_BUILD)/views/feldspar_fti_ff.spef

# Floorplan limits, release 1.0's unless a derivative sets its own. A least
# core width of 0 is not judged, and no orientation list keeps the MY and R0
# rule of the lo and hi macros.
CHECK_UTILIZATION    ?= 50.0 60.0
CHECK_ASPECT         ?= 1.7 2.3
CHECK_MIN_CHANNEL    ?= 15.0
CHECK_MIN_CORE_WIDTH ?= 0
CHECK_ORIENTATIONS   ?=
PIN_ORDER_REFERENCE  ?=

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The layout sessions of the checks take four threads
check-floorplan check-clocks: THREADS := 4

# A derivative outline has its own size, so only a grade or an ECO must keep
# the released footprint.
checks: check-floorplan check-vt-placed check-vt-final check-clocks check-scan \
        check-xprop-rtl check-xprop-netlist $(if $(GRADE)$(ECO)$(BASE),check-footprint) \
        $(if $(OUTLINE),check-density) $(if $(OUTLINE),$(if $(BASE)$(ECO),check-spares)) \
        $(if $(OUTLINE),$(if $(ECO),check-held-layers)) \
        $(if $(and $(ECO),$(wildcard eco/$(ECO)/mutants)),check-change-mutants)

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------
FLOORPLAN_LIMITS = OUTLINE_FILE=$(OUTLINE_FILE) CHECK_UTILIZATION="$(CHECK_UTILIZATION)" \
                   CHECK_ASPECT="$(CHECK_ASPECT)" CHECK_MIN_CHANNEL="$(CHECK_MIN_CHANNEL)" \
                   CHECK_MIN_CORE_WIDTH="$(CHECK_MIN_CORE_WIDTH)" CHECK_ORIENTATIONS="$(CHECK_ORIENTATIONS)"

# With PIN_ORDER_REFERENCE set, the edge pins are also held to release 1.0's
# abstract. Both checks run before the verdict.
check-floorplan: $(CHECK_PLACED_DB)
	$(if $(PIN_ORDER_REFERENCE),@$(MAKE) --no-print-directory OUTLINE= BASE= GRADE= ECO= KEEP_REGISTERS= SYNTH_LIKE= \
	    $(RELEASED_VIEWS)/feldspar_fti.v)
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@( $(call layout,$(CHECKS_BUILD)/floorplan,checks/floorplan_check.tcl,floorplan_check,INPUT=$< \
	   $(FLOORPLAN_LIMITS)) ) > /dev/null; \
	status=$$?; \
	grep -E '^(ok|FAIL) |floorplan_check: |ERROR' $(CHECKS_BUILD)/floorplan/floorplan_check.log; \
	$(if $(PIN_ORDER_REFERENCE),python3 checks/pin_order_check.py $(<:.odb=.def) $(PIN_ORDER_REFERENCE) || status=1;) \
	exit $$status

check-vt-placed: $(CHECK_PLACED_DB)
	python3 checks/vt_report.py $(<:.odb=.def) --lef $(KIT_LEFS) --label "the placed design"

# ------------------------------------------------------------------------------
# Final design
# ------------------------------------------------------------------------------
# The report of the final design is also a hand-off view
check-vt-final: $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECKS_BUILD)
	@python3 checks/vt_report.py $< --lef $(KIT_LEFS) --label "the final design" --enforce \
	    > $(CHECKS_BUILD)/vt_report.txt 2>&1; \
	status=$$?; \
	cat $(CHECKS_BUILD)/vt_report.txt; \
	exit $$status

check-clocks: $(CHECK_FINAL_DB) $(CHECK_SDC) $(CHECK_SPEF_SS) $(CHECK_SPEF_FF)
	@mkdir -p $(CHECKS_BUILD)/clocks
	@( $(call layout,$(CHECKS_BUILD)/clocks,checks/clock_report.tcl,clock_report,INPUT=$(CHECK_FINAL_DB) \
	   SDC=$(CHECK_SDC) SPEF_SS=$(CHECK_SPEF_SS) SPEF_FF=$(CHECK_SPEF_FF)) ) > /dev/null; \
	status=$$?; \
	sed -n '/^Core area/,$$p' $(CHECKS_BUILD)/clocks/clock_report.log; \
	grep -E 'clock_report: FAIL|ERROR' $(CHECKS_BUILD)/clocks/clock_report.log; \
	exit $$status

# A grade or an ECO is a drop-in for release 1.0: its abstract must equal that
# one in size and in every pin's name, direction, use, layer and shape. A
# spare base or a change on it names its own reference and how to build it.
RELEASED_VIEWS  ?= build/be/views
FOOTPRINT_BUILD ?= GRADE= ECO= KEEP_REGISTERS=

check-footprint: $(CHECK_NETLIST)
	$(MAKE) --no-print-directory $(FOOTPRINT_BUILD) $(RELEASED_VIEWS)/feldspar_fti.v
	python3 checks/footprint_check.py --released $(RELEASED_VIEWS)/feldspar_fti.lef \
	    --grade $(<D)/feldspar_fti.lef

check-scan: $(CHECK_NETLIST)
	python3 checks/scan_shift.py --netlist $< --simulator '$(FOUR_STATE_SIM)' \
	    --platform $(PLATFORM_DIR) --out $(CHECKS_BUILD)/scan

# ------------------------------------------------------------------------------
# Four-state reset runs
# ------------------------------------------------------------------------------
check-xprop-rtl: $(DESIGN_JSON) $(RTL)
	python3 checks/xprop_reset.py --design $< --simulator '$(FOUR_STATE_SIM)' \
	    --out $(CHECKS_BUILD)/xprop_rtl

check-xprop-netlist: $(CHECK_NETLIST)
	python3 checks/xprop_reset.py --netlist $< --simulator '$(FOUR_STATE_SIM)' \
	    --platform $(PLATFORM_DIR) --out $(CHECKS_BUILD)/xprop_netlist

# ------------------------------------------------------------------------------
# Spare groups and local density
# ------------------------------------------------------------------------------
include checks/spares.mk

# ------------------------------------------------------------------------------
# Mutants of a functional change
# ------------------------------------------------------------------------------
include checks/mutants.mk

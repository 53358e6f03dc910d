# ==============================================================================
# eco.mk : settings of functional ECO 1 on release 1.0
# ==============================================================================
# Included by the Makefile ahead of every default. The ECO keeps release 1.0's
# period and settings; its RTL, bench and model are patched copies, and its
# layout is a scripted stage on release 1.0's final database.

BUILD_ROOT := build/eco1

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_DIR     := $(BUILD_ROOT)/rtl
RTL_PATCH   := eco/1/rtl.patch
BENCH_DIR   := $(BUILD_ROOT)/bench
BENCH_PATCH := eco/1/bench.patch

# ------------------------------------------------------------------------------
# Build folders and sign-off
# ------------------------------------------------------------------------------
FLOW_BUILD    := $(BUILD_ROOT)/flow
BE_BUILD      := $(BUILD_ROOT)/be
CHECKS_BUILD  := $(BUILD_ROOT)/checks
BACKEND_BUILD := $(BE_BUILD)
CI_BUILD      := $(BUILD_ROOT)/ci
SIGNOFF_CFG   := signoff/feldspar_fti_eco1.toml
SIGNOFF_OUT   := $(BUILD_ROOT)/signoff/feldspar_fti_eco1
DESIGN_JSON   := eco/1/design.json

# ------------------------------------------------------------------------------
# Start: release 1.0
# ------------------------------------------------------------------------------
# The ECO starts from release 1.0's synthesis and final database, rebuilt
# from committed files by release 1.0's own rules.
RELEASE_SYNTH := build/flow/synth/synth.v
RELEASE_DB    := build/be/vt_recovery/vt_recovery.odb
RELEASE_DEF   := build/be/vt_recovery/vt_recovery.def
RELEASE_VIEWS := build/be/views

$(RELEASE_SYNTH) $(RELEASE_DB) $(RELEASE_VIEWS)/feldspar_fti.v: FORCE
	$(MAKE) --no-print-directory ECO= KEEP_REGISTERS= $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The patched RTL is synthesized with release 1.0's settings, and keeps every
# register of release 1.0 under its own name.
KEEP_REGISTERS := $(BUILD_ROOT)/flow/synth/keep_registers.txt
export KEEP_REGISTERS

$(KEEP_REGISTERS): $(RELEASE_SYNTH)
	@mkdir -p $(@D)
	python3 flow/register_list.py $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# ECO netlist
# ------------------------------------------------------------------------------
# The change as data: new cells and nets, moved pins, clock roots and scan
# domains of the new flops, from release 1.0's final netlist, release 1.0's
# synthesis and the ECO's synthesis.
NETLIST_DIR := $(BUILD_ROOT)/netlist
DELTA       := $(NETLIST_DIR)/delta.tcl

# ------------------------------------------------------------------------------
# ECO stage on release 1.0's final database
# ------------------------------------------------------------------------------
RELEASE_CHAINS := build/flow/global_place/scan_chains.txt
ECO1_DIR       := $(BE_BUILD)/eco1

FINAL_DB  := $(ECO1_DIR)/eco1.odb
FINAL_DEF := $(ECO1_DIR)/eco1.def

.PHONY: eco1
eco1: $(FINAL_DB)

$(RELEASE_CHAINS): $(RELEASE_DB)

$(ECO1_DIR)/inputs.sha: $(RELEASE_DB) $(DELTA) FORCE
	$(call stamp,$(RELEASE_DB) $(DELTA) $(RELEASE_CHAINS) $(FLOW_SCRIPTS)/backend.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk $(FLOW_SCRIPTS)/functional_eco.tcl $(FLOW_SCRIPTS)/report_vt.tcl,$(LAYOUT_VERSION) $(ECO_HOLD_MARGIN) $(VT_SETUP_MARGIN))

$(FINAL_DB): $(ECO1_DIR)/inputs.sha
	$(call layout,$(ECO1_DIR),$(FLOW_SCRIPTS)/functional_eco.tcl,eco1,$(BE_ENV) INPUT=$(RELEASE_DB) DELTA=$(DELTA) CHAINS=$(RELEASE_CHAINS) HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=0 VT_SETUP_MARGIN=$(VT_SETUP_MARGIN))
	@cat $(ECO1_DIR)/eco1_before.summary $(ECO1_DIR)/eco1.summary $(ECO1_DIR)/eco1_figures.txt

# ------------------------------------------------------------------------------
# Own checks on the ECO database
# ------------------------------------------------------------------------------
CHECK_PLACED_DB := $(FINAL_DB)
CHECK_FINAL_DB  := $(FINAL_DB)
CHECK_FINAL_DEF := $(FINAL_DEF)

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

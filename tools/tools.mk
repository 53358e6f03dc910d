# ==============================================================================
# tools.mk : tool commands for the Makefile
# ==============================================================================

# ------------------------------------------------------------------------------
# Installation
# ------------------------------------------------------------------------------
THREADS      := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

# Versions go into the content stamps, so a new tool reruns its stages.
SYNTHESIS_VERSION   = $(shell gatesyn --version)
LAYOUT_VERSION      = $(shell laypnr --version)
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# ------------------------------------------------------------------------------
# Synthesis: $(call synthesis,RESULT_DIR,SDC,RTL_FILES)
# ------------------------------------------------------------------------------
synthesis = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
            || { tail -20 $(1)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout: $(call layout,RESULT_DIR,SCRIPT,STAGE,VARIABLES)
# ------------------------------------------------------------------------------
# Each stage runs in a fresh session; its variables arrive in the environment.
layout = env RESULT=$(1) $(4) laypnr -threads $(THREADS) -exit $(2) > $(1)/$(3).log 2>&1 \
         || { tail -20 $(1)/$(3).log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence: $(call equivalence,RESULT_DIR,NETLIST,STAGES_DIR,RTL_FILES)
# ------------------------------------------------------------------------------
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4)

# ------------------------------------------------------------------------------
# Four-state simulation: the checks fill in {top} and {files}
# ------------------------------------------------------------------------------
# Netlists run from an all-unknown start with the kit's cell models, without
# specify blocks. Four threads at most.
FOUR_STATE_SIM = poppy sim --threads 4 -nospecify --top {top} -f {files}

# ------------------------------------------------------------------------------
# Simulation of a self-checking program: $(call simulate,TOP,FILES)
# ------------------------------------------------------------------------------
# Exits non-zero on $error or a failed assertion.
simulate = poppy sim --top $(1) $(2)

# ------------------------------------------------------------------------------
# Presence of the installed tools, for CI
# ------------------------------------------------------------------------------
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck openroad signoff klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d "$(PLATFORM_DIR)" || { echo "missing platform: $(PLATFORM_DIR)"; exit 1; }

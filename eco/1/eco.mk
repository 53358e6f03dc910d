# ==============================================================================
# eco.mk : settings of functional ECO 1 on release 1.0
# ==============================================================================
# Included by the Makefile ahead of every default. The ECO keeps release 1.0's
# period and settings; its RTL, bench and model are patched copies, and its
# layout is a scripted stage on release 1.0's final database.

ifneq ($(GRADE),)
$(error ECO 1 is a change on release 1.0, not on GRADE=$(GRADE))
endif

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
# Final layout and checks
# ------------------------------------------------------------------------------
# The ECO's stage on release 1.0's final database gives the final layout, on
# which the hand-off views and the own checks are made.
ECO1_DIR  := $(BE_BUILD)/eco1
FINAL_DB  := $(ECO1_DIR)/eco1.odb
FINAL_DEF := $(ECO1_DIR)/eco1.def

CHECK_PLACED_DB := $(FINAL_DB)
CHECK_FINAL_DB  := $(FINAL_DB)
CHECK_FINAL_DEF := $(FINAL_DEF)

# Release 1.0's synthesis keeps every register, and the ECO's keeps those too
KEEP_REGISTERS := $(BUILD_ROOT)/flow/synth/keep_registers.txt
export KEEP_REGISTERS

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The ECO's steps: its netlist proofs and stage, and the early sign-off on its
# database.
CI_FLOW     := eco-proofs $(FINAL_DB)
CI_EARLY_DB := $(FINAL_DB)

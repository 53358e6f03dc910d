# ==============================================================================
# eco.mk : settings of functional ECO 3 on the 1.5 GHz grade
# ==============================================================================
# Included by the Makefile after the grade's settings, which it keeps. The
# ECO's RTL is the grade's with its own patch on top, its bench takes ECO 1's,
# ECO 2's and its own patches, and its layout is a scripted stage on the
# grade's final database.

ifneq ($(GRADE),1500)
$(error ECO 3 is a change on the 1.5 GHz grade: set GRADE=1500)
endif

BUILD_ROOT := build/g1500/eco3

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_DIR     := $(BUILD_ROOT)/rtl
RTL_PATCH   := grades/1500/rtl.patch eco/3/rtl.patch
BENCH_DIR   := $(BUILD_ROOT)/bench
BENCH_PATCH := eco/1/bench.patch eco/2/bench.patch eco/3/bench.patch

# ------------------------------------------------------------------------------
# Build folders and sign-off
# ------------------------------------------------------------------------------
FLOW_BUILD    := $(BUILD_ROOT)/flow
BE_BUILD      := $(BUILD_ROOT)/be
CHECKS_BUILD  := $(BUILD_ROOT)/checks
BACKEND_BUILD := $(BE_BUILD)
CI_BUILD      := $(BUILD_ROOT)/ci
SIGNOFF_CFG   := signoff/feldspar_fti_1500_eco3.toml
SIGNOFF_OUT   := $(BUILD_ROOT)/signoff/feldspar_fti_1500_eco3
DESIGN_JSON   := eco/3/design.json

# ------------------------------------------------------------------------------
# Start: the grade
# ------------------------------------------------------------------------------
START_ROOT    := build/g1500
START_SYNTH   := $(START_ROOT)/flow/synth/synth.v
START_DB      := $(START_ROOT)/be/vt_recovery/vt_recovery.odb
START_DEF     := $(START_ROOT)/be/vt_recovery/vt_recovery.def
START_VIEWS   := $(START_ROOT)/be/views
START_CHAINS  := $(START_ROOT)/flow/global_place/scan_chains.txt
START_BUILD   := GRADE=1500 ECO= KEEP_REGISTERS= SYNTH_LIKE=

# ------------------------------------------------------------------------------
# Final layout and checks
# ------------------------------------------------------------------------------
ECO3_DIR  := $(BE_BUILD)/eco3
FINAL_DB  := $(ECO3_DIR)/eco3.odb
FINAL_DEF := $(ECO3_DIR)/eco3.def

CHECK_PLACED_DB := $(FINAL_DB)
CHECK_FINAL_DB  := $(FINAL_DB)
CHECK_FINAL_DEF := $(FINAL_DEF)

# The grade's synthesis keeps every register, and the ECO's keeps those too.
# Each operator is built as the grade's synthesis built it, so that the
# netlists differ only where the function does.
KEEP_REGISTERS := $(BUILD_ROOT)/flow/synth/keep_registers.txt
SYNTH_LIKE     := $(START_ROOT)/flow/synth/synth_choices.txt
export KEEP_REGISTERS

# ------------------------------------------------------------------------------
# Netlist change and repair
# ------------------------------------------------------------------------------
# A start net with less setup slack than TAP_SLACK (ps, SS) is read by the new
# logic through a buffer at its driver. The repair of the new cells aims at
# ECO_SETUP_MARGIN (ps).
TAP_SLACK        := 30
ECO_SETUP_MARGIN := 0

# The abstract must stay release 1.0's, which is built with its own settings
FOOTPRINT_BUILD := GRADE= ECO= KEEP_REGISTERS= SYNTH_LIKE=

# The change's mutants are told apart by the saturation and error-limit runs,
# at the grade's period
CHANGE_RUN := +test=saturation,error_limit +period_ns=0.666

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The ECO's netlist proofs and stage, and the early sign-off on its database
CI_FLOW     := eco3-proofs $(FINAL_DB)
CI_EARLY_DB := $(FINAL_DB)

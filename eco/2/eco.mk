# ==============================================================================
# eco.mk : settings of metal-only ECO 2 on the compact derivative's spare base
# ==============================================================================
# Included by the derivative's outline settings, after them. The ECO's RTL,
# bench and model are copies patched by ECO 1's patches and then its own, and
# its layout is a scripted stage on the spare base's final database that
# reconnects spare cells in metal only.

ifneq ($(OUTLINE),compact)
$(error ECO 2 is a change on the compact derivative's spare base: set OUTLINE=compact)
endif

BUILD_ROOT := build/compact/eco2

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_DIR     := $(BUILD_ROOT)/rtl
RTL_PATCH   := eco/1/rtl.patch eco/2/rtl.patch
BENCH_DIR   := $(BUILD_ROOT)/bench
BENCH_PATCH := eco/1/bench.patch eco/2/bench.patch

# ------------------------------------------------------------------------------
# Build folders and sign-off
# ------------------------------------------------------------------------------
FLOW_BUILD    := $(BUILD_ROOT)/flow
BE_BUILD      := $(BUILD_ROOT)/be
CHECKS_BUILD  := $(BUILD_ROOT)/checks
BACKEND_BUILD := $(BE_BUILD)
CI_BUILD      := $(BUILD_ROOT)/ci
SIGNOFF_CFG   := signoff/feldspar_fti_compact_eco2.toml
SIGNOFF_OUT   := $(BUILD_ROOT)/signoff/feldspar_fti_compact_eco2
DESIGN_JSON   := eco/2/design.json

# ------------------------------------------------------------------------------
# Synthesis like the derivative's
# ------------------------------------------------------------------------------
# The patched RTL is synthesized with the derivative's settings, and each
# operator is built as the derivative's synthesis built it, so that the
# netlists differ only where the function does.
DERIVATIVE_SYNTH := build/compact/flow/synth
SYNTH_LIKE       := $(DERIVATIVE_SYNTH)/synth_choices.txt

# ------------------------------------------------------------------------------
# Spare base and final layout
# ------------------------------------------------------------------------------
BASE_DB      := build/compact/base/be/spares/spares.odb
BASE_DEF     := build/compact/base/be/spares/spares.def
BASE_NETLIST := build/compact/base/be/views/feldspar_fti.v
ECO2_DIR     := $(BE_BUILD)/eco2
FINAL_DB     := $(ECO2_DIR)/eco2.odb
FINAL_DEF    := $(ECO2_DIR)/eco2.def

# The cell types of a spare group that a change may use, tie cell aside
SPARE_TYPES := INVx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R AND2x2_ASAP7_75t_R \
               OR2x2_ASAP7_75t_R NAND3xp33_ASAP7_75t_R NOR3xp33_ASAP7_75t_R AOI21xp5_ASAP7_75t_R \
               OAI21xp5_ASAP7_75t_R AOI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R

CHECK_PLACED_DB := $(FINAL_DB)
CHECK_FINAL_DB  := $(FINAL_DB)
CHECK_FINAL_DEF := $(FINAL_DEF)

# The spare check takes the base's group table and the spares that the
# change used; the abstract must stay the base's.
SPARE_GROUPS    := build/compact/base/be/spares/spares_groups.txt

# The change may alter M2 to M7 and the vias V1 to V6 only; M1, the supply
# layers M8 and M9 and the base layers keep every shape of the base's GDS.
CHANGED_MASKS     := $(BE_BUILD)/views/changed_masks.txt
MAY_CHANGE_LAYERS := M2_drawing M3_drawing M4_drawing M5_drawing M6_drawing M7_drawing \
                     V1_drawing V2_drawing V3_drawing V4_drawing V5_drawing V6_drawing
SPARES_USED     := $(ECO2_DIR)/eco2_used.txt
RELEASED_VIEWS  := build/compact/base/be/views
FOOTPRINT_BUILD := ECO= BASE=spares SYNTH_LIKE=

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The ECO's netlist proofs and stage, and the early sign-off on its database
CI_FLOW     := eco2-proofs
CI_EARLY_DB := $(FINAL_DB)

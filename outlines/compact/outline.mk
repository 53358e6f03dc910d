# ==============================================================================
# outline.mk : settings of the compact derivative
# ==============================================================================
# Included by the Makefile ahead of every default, so each setting here
# replaces release 1.0's value and nothing else changes. The derivative is
# ECO 1's RTL laid out anew at 941 ps in a narrower outline of release 1.0's
# height (specification, compact derivative).

BUILD_ROOT := build/compact

# ------------------------------------------------------------------------------
# Sources: ECO 1's RTL and bench, as patched copies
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
SIGNOFF_CFG   := signoff/feldspar_fti_compact.toml
SIGNOFF_OUT   := $(BUILD_ROOT)/signoff/feldspar_fti_compact
DESIGN_JSON   := outlines/compact/design.json

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The derivative's own outline, regions, macro origins and north pin
# stretches, derived by flow/derive_outline.py and frozen after the first
# full pass. West and east pins stand at release 1.0's heights from its pin
# table; north pins keep that table's order over the new stretches.
OUTLINE_FILE    := outlines/compact/outline.tcl
PIN_TABLE       := outlines/compact/pins.tsv
PIN_TABLE_EDGES := west east

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The regions were sized for a local density of at most 65%. At a global
# placement target of 0.68 the placer packed the unroller to 68.7% while the
# record block stayed under 50%, and at 0.65 the clock tree and repair took
# the unroller from 65.1% to 65.9%. A target of 0.64 leaves them that point
# (run 17).
PLACE_DENSITY := 0.64

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The floorplan check takes the derivative's own limits, and its edge pins are
# held to release 1.0's abstract. The least core width keeps the x = 120 um
# VSS pads and their straps on the block.
CHECK_UTILIZATION    := 64.0 74.0
CHECK_ASPECT         := 1.35 1.55
CHECK_MIN_CHANNEL    := 9.0
CHECK_MIN_CORE_WIDTH := 124.416
CHECK_ORIENTATIONS   := R0 MY MX R180
PIN_ORDER_REFERENCE  := build/be/views/feldspar_fti.lef

# ------------------------------------------------------------------------------
# Layers on the derivative's final layout
# ------------------------------------------------------------------------------
# BASE=spares adds the spare groups to the signed-off layout, and ECO=2 is the
# metal-only change on that base. Each has its own settings, read last.
ifneq ($(BASE),)
ifneq ($(ECO),)
$(error BASE=$(BASE) and ECO=$(ECO) are separate layouts: set one of them)
endif
include outlines/$(OUTLINE)/$(BASE).mk
endif
ifneq ($(ECO),)
include eco/$(ECO)/eco.mk
endif

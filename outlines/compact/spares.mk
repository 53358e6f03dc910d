# ==============================================================================
# spares.mk : settings of the compact derivative's spare base
# ==============================================================================
# Included by the derivative's outline settings, after them, for BASE=spares.
# The base is a scripted stage on the derivative's final database that adds
# spare groups and nothing else, so the derivative's stages, RTL, bench and
# synthesis are the base's too.

BASE_ROOT := build/compact/base

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
SPARES_DIR := $(BASE_ROOT)/be/spares
FINAL_DB   := $(SPARES_DIR)/spares.odb
FINAL_DEF  := $(SPARES_DIR)/spares.def
VIEWS_DIR  := $(BASE_ROOT)/be/views

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------
CHECKS_BUILD    := $(BASE_ROOT)/checks
CI_BUILD        := $(BASE_ROOT)/ci
SIGNOFF_CFG     := signoff/feldspar_fti_compact_base.toml
SIGNOFF_OUT     := $(BASE_ROOT)/signoff/feldspar_fti_compact_base
CHECK_FINAL_DB  := $(FINAL_DB)
CHECK_FINAL_DEF := $(FINAL_DEF)
CHECK_NETLIST   := $(VIEWS_DIR)/feldspar_fti.v
CHECK_SPEF_SS   := $(VIEWS_DIR)/feldspar_fti_ss.spef
CHECK_SPEF_FF   := $(VIEWS_DIR)/feldspar_fti_ff.spef

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The base's stage, and the early sign-off on its database
CI_FLOW     := $(FINAL_DB)
CI_EARLY_DB := $(FINAL_DB)

# The base keeps the derivative's abstract.
RELEASED_VIEWS  := build/compact/be/views
FOOTPRINT_BUILD := BASE= ECO= SYNTH_LIKE=

# ==============================================================================
# eco.mk : tool commands of a functional ECO
# ==============================================================================
# Included by an ECO's settings after the Makefile's own tools.mk include.

# ------------------------------------------------------------------------------
# Equivalence with a synthesis netlist: $(call equivalence_netlist,RESULT_DIR,NETLIST,REFERENCE)
# ------------------------------------------------------------------------------
equivalence_netlist = tools/equivalence.sh --reference $(3) $(1) $(2)

# ------------------------------------------------------------------------------
# Change mapped onto spare types: $(call spare_map,RESULT_DIR,PATCH_V,PATCH_SDC,TYPES)
# ------------------------------------------------------------------------------
spare_map = gatesyn tools/spare_map.tcl $(1) $(2) $(3) $(4) > $(1)/spare_map.log 2>&1 \
            || { tail -20 $(1)/spare_map.log; exit 1; }

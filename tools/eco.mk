# ==============================================================================
# eco.mk : tool commands of a functional ECO
# ==============================================================================
# Included by an ECO's settings after the Makefile's own tools.mk include.

# ------------------------------------------------------------------------------
# Equivalence with a synthesis netlist: $(call equivalence_netlist,RESULT_DIR,NETLIST,REFERENCE)
# ------------------------------------------------------------------------------
equivalence_netlist = tools/equivalence.sh --reference $(3) $(1) $(2)

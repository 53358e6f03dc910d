# ==============================================================================
# rules.mk : make rules of metal-only ECO 2
# ==============================================================================
# Included at the end of the Makefile, after every variable that the rules
# name is set.

# ------------------------------------------------------------------------------
# Start: the derivative's synthesis and the spare base
# ------------------------------------------------------------------------------
# Both are rebuilt from committed files by their own rules.
$(SYNTH_LIKE) $(DERIVATIVE_SYNTH)/synth.v: FORCE
	$(MAKE) --no-print-directory ECO= BASE= SYNTH_LIKE= $(DERIVATIVE_SYNTH)/synth.v

$(BASE_DB) $(BASE_NETLIST): FORCE
	$(MAKE) --no-print-directory ECO= BASE=spares SYNTH_LIKE= $@

# ------------------------------------------------------------------------------
# The change onto spare types
# ------------------------------------------------------------------------------
# flow/spare_eco.py finds the points whose function differs between the
# base's netlist and the ECO's synthesis and the new functions that must
# enter there; synthesis maps them onto the spare types; the script then
# writes the list of spare gates and moved pins and proves by simulation
# that the base with the change equals the ECO's synthesis.
include tools/eco.mk

NETLIST_DIR := $(BUILD_ROOT)/netlist
DELTA       := $(NETLIST_DIR)/delta.tcl
FUNCTION_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

$(NETLIST_DIR)/inputs.sha: $(BASE_NETLIST) $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(BASE_NETLIST) $(BASE_DB) $(SYNTH_DIR)/synth.v flow/spare_eco.py flow/net_timing.tcl tools/spare_map.tcl tools/eco.mk,$(SPARE_TYPES) $(SYNTHESIS_VERSION) $(LAYOUT_VERSION))

# The base's arrival times and slack at the slow corner steer the change
# onto pins whose paths have room for it, and keep it off nets that have none.
$(NETLIST_DIR)/net_timing.txt: $(NETLIST_DIR)/inputs.sha
	$(call layout,$(NETLIST_DIR),$(FLOW_SCRIPTS)/net_timing.tcl,net_timing,$(BE_ENV) INPUT=$(BASE_DB) \
	    SPEF=$(BASE_DB:.odb=.spef) NET_TIMING=$@)

$(DELTA): $(NETLIST_DIR)/inputs.sha $(NETLIST_DIR)/net_timing.txt
	python3 flow/spare_eco.py --stage patch --base $(BASE_NETLIST) --new $(SYNTH_DIR)/synth.v \
	    --liberty $(FUNCTION_LIBS) --timing $(NETLIST_DIR)/net_timing.txt --out $(NETLIST_DIR)
	$(call spare_map,$(NETLIST_DIR),$(NETLIST_DIR)/patch.v,$(NETLIST_DIR)/patch.sdc,$(SPARE_TYPES))
	python3 flow/spare_eco.py --stage delta --base $(BASE_NETLIST) --new $(SYNTH_DIR)/synth.v \
	    --liberty $(FUNCTION_LIBS) --mapped $(NETLIST_DIR)/patch_mapped.v --spare-types $(SPARE_TYPES) \
	    --out $(NETLIST_DIR)

# ------------------------------------------------------------------------------
# Metal-only stage on the base's final database
# ------------------------------------------------------------------------------
.PHONY: eco2
eco2: $(FINAL_DB)

$(ECO2_DIR)/inputs.sha: $(BASE_DB) $(DELTA) FORCE
	$(call stamp,$(BASE_DB) $(DELTA) $(BE_COMMON) $(FLOW_SCRIPTS)/metal_eco.tcl,$(LAYOUT_VERSION))

$(FINAL_DB): $(ECO2_DIR)/inputs.sha
	$(call layout,$(ECO2_DIR),$(FLOW_SCRIPTS)/metal_eco.tcl,eco2,$(BE_ENV) INPUT=$(BASE_DB) DELTA=$(DELTA))
	@cat $(ECO2_DIR)/eco2_before.summary $(ECO2_DIR)/eco2.summary $(ECO2_DIR)/eco2_figures.txt

$(FINAL_DEF) $(ECO2_DIR)/eco2_used.txt: $(FINAL_DB) ;

# ------------------------------------------------------------------------------
# Proofs of the final netlist
# ------------------------------------------------------------------------------
# Against the ECO's synthesis, register by register, and against the ECO's
# RTL with that synthesis's stages as hints
.PHONY: eco2-proofs
eco2-proofs: $(NETLIST_DIR)/equiv_synth/passed $(NETLIST_DIR)/equiv_rtl/passed

$(NETLIST_DIR)/equiv_synth/passed: $(VIEWS_DIR)/$(DESIGN).v
	$(call equivalence_netlist,$(NETLIST_DIR)/equiv_synth,$<,$(SYNTH_DIR)/synth.v)
	@touch $@

$(NETLIST_DIR)/equiv_rtl/passed: $(VIEWS_DIR)/$(DESIGN).v $(RTL)
	$(call equivalence,$(NETLIST_DIR)/equiv_rtl,$<,$(SYNTH_DIR)/stages,$(RTL))
	@touch $@

# ------------------------------------------------------------------------------
# Picture of the base with its spares, those that the ECO uses set apart
# ------------------------------------------------------------------------------
MARKED_PICTURE := $(VIEWS_DIR)/feldspar_fti_spares.png

picture: $(MARKED_PICTURE)

$(MARKED_PICTURE): $(FINAL_DB) flow/picture_marked.py
	$(PYTHON_EXE) flow/picture_marked.py --def $(FINAL_DEF) --prefix spare_ --used $(ECO2_DIR)/eco2_used.txt \
	    --lef $(KIT_LEFS) --out $@

# ------------------------------------------------------------------------------
# Mask layers that the change alters
# ------------------------------------------------------------------------------
# A hand-off view: the base's GDS and the ECO's, compared layer by layer
BASE_GDS := build/compact/base/be/views/$(DESIGN).gds

$(BASE_GDS): FORCE
	$(MAKE) --no-print-directory ECO= BASE=spares SYNTH_LIKE= $@

views: $(VIEWS_DIR)/changed_masks.txt

$(VIEWS_DIR)/changed_masks.txt: $(BASE_GDS) $(VIEWS_DIR)/$(DESIGN).gds flow/gds_layer_diff.py
	$(PYTHON_EXE) flow/gds_layer_diff.py --before $(BASE_GDS) --after $(VIEWS_DIR)/$(DESIGN).gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@

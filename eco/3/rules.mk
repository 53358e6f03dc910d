# ==============================================================================
# rules.mk : make rules of functional ECO 3
# ==============================================================================
# Included at the end of the Makefile, after every variable that the rules
# name is set.

# ------------------------------------------------------------------------------
# Start: the grade
# ------------------------------------------------------------------------------
# The ECO starts from the grade's synthesis and final database, rebuilt from
# committed files by the grade's own rules.
$(START_SYNTH) $(START_DB) $(START_VIEWS)/feldspar_fti.v $(START_CHAINS): FORCE
	$(MAKE) --no-print-directory $(START_BUILD) $@

$(SYNTH_LIKE): $(START_SYNTH) ;

# The patched RTL is synthesized with the grade's settings and keeps every
# register of the grade under its own name.
$(KEEP_REGISTERS): $(START_SYNTH)
	@mkdir -p $(@D)
	python3 flow/register_list.py $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# ECO netlist
# ------------------------------------------------------------------------------
# The start's setup slack at SS, net by net, keeps new loads off nets that
# have no room for them.
include tools/eco.mk

NETLIST_DIR  := $(BUILD_ROOT)/netlist
DELTA        := $(NETLIST_DIR)/delta.tcl
ECO_SYNTH    := $(BUILD_ROOT)/flow/synth/synth.v
NET_TIMING   := $(NETLIST_DIR)/net_timing.txt
FUNCTION_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
NETLIST_LEFS  = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                fakeram7_256x32.lef fakeram_256x128.lef)

$(NETLIST_DIR)/timing.sha: $(START_DB) FORCE
	$(call stamp,$(START_DB) $(START_DB:.odb=.spef) $(FUNC_SDC) $(BE_COMMON) $(FLOW_SCRIPTS)/net_timing.tcl,$(LAYOUT_VERSION) $(CLK_PERIOD))

$(NET_TIMING): $(NETLIST_DIR)/timing.sha
	$(call layout,$(NETLIST_DIR),$(FLOW_SCRIPTS)/net_timing.tcl,net_timing,$(BE_ENV) INPUT=$(START_DB) \
	    SPEF=$(START_DB:.odb=.spef) NET_TIMING=$@)

$(NETLIST_DIR)/inputs.sha: $(START_VIEWS)/feldspar_fti.v $(START_SYNTH) $(ECO_SYNTH) $(NET_TIMING) FORCE
	$(call stamp,$(START_VIEWS)/feldspar_fti.v $(START_SYNTH) $(ECO_SYNTH) $(NET_TIMING) flow/eco_netlist.py flow/spare_eco.py,$(TAP_SLACK))

$(DELTA): $(NETLIST_DIR)/inputs.sha
	python3 flow/eco_netlist.py --change 3 --release $(START_VIEWS)/feldspar_fti.v \
	    --release-synth $(START_SYNTH) --eco-synth $(ECO_SYNTH) \
	    --timing $(NET_TIMING) --tap-slack $(TAP_SLACK) --liberty $(FUNCTION_LIBS) \
	    --lef $(NETLIST_LEFS) --out $(NETLIST_DIR)

# ------------------------------------------------------------------------------
# Proofs of the ECO netlist
# ------------------------------------------------------------------------------
# Against the ECO synthesis, register by register, and against the ECO RTL
# with the ECO synthesis's stages as hints
.PHONY: eco3-proofs
eco3-proofs: $(NETLIST_DIR)/equiv_synth/passed $(NETLIST_DIR)/equiv_rtl/passed

$(NETLIST_DIR)/equiv_synth/passed: $(DELTA)
	$(call equivalence_netlist,$(NETLIST_DIR)/equiv_synth,$(NETLIST_DIR)/eco.v,$(ECO_SYNTH))
	@touch $@

$(NETLIST_DIR)/equiv_rtl/passed: $(DELTA) $(RTL)
	$(call equivalence,$(NETLIST_DIR)/equiv_rtl,$(NETLIST_DIR)/eco.v,$(BUILD_ROOT)/flow/synth/stages,$(RTL))
	@touch $@

# ------------------------------------------------------------------------------
# ECO stage on the grade's final database
# ------------------------------------------------------------------------------
.PHONY: eco3
eco3: $(FINAL_DB)

$(ECO3_DIR)/inputs.sha: $(START_DB) $(DELTA) $(START_CHAINS) FORCE
	$(call stamp,$(START_DB) $(DELTA) $(START_CHAINS) $(FLOW_SCRIPTS)/backend.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk $(FLOW_SCRIPTS)/functional_eco.tcl $(FLOW_SCRIPTS)/report_vt.tcl,$(LAYOUT_VERSION) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(VT_SETUP_MARGIN) $(CLK_PERIOD))

$(FINAL_DB): $(ECO3_DIR)/inputs.sha
	$(call layout,$(ECO3_DIR),$(FLOW_SCRIPTS)/functional_eco.tcl,eco3,$(BE_ENV) INPUT=$(START_DB) DELTA=$(DELTA) CHAINS=$(START_CHAINS) ECO_NAME=eco3 HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN))
	@cat $(ECO3_DIR)/eco3_before.summary $(ECO3_DIR)/eco3.summary $(ECO3_DIR)/eco3_figures.txt

$(FINAL_DEF): $(FINAL_DB) ;

# ------------------------------------------------------------------------------
# Picture with the ECO's cells marked
# ------------------------------------------------------------------------------
MARKED_PICTURE := $(VIEWS_DIR)/feldspar_fti_eco3.png

picture: $(MARKED_PICTURE)

$(MARKED_PICTURE): $(FINAL_DB) flow/picture_marked.py
	$(PYTHON_EXE) flow/picture_marked.py --def $(FINAL_DEF) --start $(START_DEF) \
	    --lef $(KIT_LEFS) --out $@

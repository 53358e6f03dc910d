# ==============================================================================
# rules.mk : make rules of functional ECO 1
# ==============================================================================
# Included at the end of the Makefile, after every variable that the rules
# name is set.

# ------------------------------------------------------------------------------
# Start: release 1.0
# ------------------------------------------------------------------------------
# The ECO starts from release 1.0's synthesis and final database, rebuilt
# from committed files by release 1.0's own rules.
RELEASE_SYNTH := build/flow/synth/synth.v
RELEASE_DB    := build/be/vt_recovery/vt_recovery.odb
RELEASE_DEF   := build/be/vt_recovery/vt_recovery.def
RELEASE_VIEWS := build/be/views

$(RELEASE_SYNTH) $(RELEASE_DB) $(RELEASE_VIEWS)/feldspar_fti.v: FORCE
	$(MAKE) --no-print-directory ECO= KEEP_REGISTERS= $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The patched RTL is synthesized with release 1.0's settings, and keeps every
# register of release 1.0 under its own name.

$(KEEP_REGISTERS): $(RELEASE_SYNTH)
	@mkdir -p $(@D)
	python3 flow/register_list.py $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# ECO netlist
# ------------------------------------------------------------------------------
# The change as data: new cells and nets, moved pins, clock roots and scan
# domains of the new flops, from release 1.0's final netlist, release 1.0's
# synthesis and the ECO's synthesis, with the patched release netlist and a
# report beside it. PLATFORM_DIR comes later from the tool settings, so the
# LEF list is expanded in the recipe only.
NETLIST_DIR  := $(BUILD_ROOT)/netlist
DELTA        := $(NETLIST_DIR)/delta.tcl
ECO_SYNTH    := $(BUILD_ROOT)/flow/synth/synth.v
NETLIST_LEFS  = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                fakeram7_256x32.lef fakeram_256x128.lef)

$(NETLIST_DIR)/inputs.sha: $(RELEASE_VIEWS)/feldspar_fti.v $(RELEASE_SYNTH) $(ECO_SYNTH) FORCE
	$(call stamp,$(RELEASE_VIEWS)/feldspar_fti.v $(RELEASE_SYNTH) $(ECO_SYNTH) flow/eco_netlist.py,)

$(DELTA): $(NETLIST_DIR)/inputs.sha
	python3 flow/eco_netlist.py --release $(RELEASE_VIEWS)/feldspar_fti.v \
	    --release-synth $(RELEASE_SYNTH) --eco-synth $(ECO_SYNTH) \
	    --lef $(NETLIST_LEFS) --out $(NETLIST_DIR)

# ------------------------------------------------------------------------------
# Proofs of the ECO netlist
# ------------------------------------------------------------------------------
# Against the ECO synthesis, register by register, and against the ECO RTL
# with the ECO synthesis's stages as hints
include tools/eco.mk

.PHONY: eco-proofs
eco-proofs: $(NETLIST_DIR)/equiv_synth/passed $(NETLIST_DIR)/equiv_rtl/passed

$(NETLIST_DIR)/equiv_synth/passed: $(DELTA)
	$(call equivalence_netlist,$(NETLIST_DIR)/equiv_synth,$(NETLIST_DIR)/eco.v,$(ECO_SYNTH))
	@touch $@

$(NETLIST_DIR)/equiv_rtl/passed: $(DELTA) $(RTL)
	$(call equivalence,$(NETLIST_DIR)/equiv_rtl,$(NETLIST_DIR)/eco.v,$(BUILD_ROOT)/flow/synth/stages,$(RTL))
	@touch $@

# ------------------------------------------------------------------------------
# ECO stage on release 1.0's final database
# ------------------------------------------------------------------------------
RELEASE_CHAINS := build/flow/global_place/scan_chains.txt

.PHONY: eco1
eco1: $(FINAL_DB)

$(RELEASE_CHAINS): $(RELEASE_DB)

$(ECO1_DIR)/inputs.sha: $(RELEASE_DB) $(DELTA) FORCE
	$(call stamp,$(RELEASE_DB) $(DELTA) $(RELEASE_CHAINS) $(FLOW_SCRIPTS)/backend.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk $(FLOW_SCRIPTS)/functional_eco.tcl $(FLOW_SCRIPTS)/report_vt.tcl,$(LAYOUT_VERSION) $(ECO_HOLD_MARGIN) $(VT_SETUP_MARGIN))

$(FINAL_DB): $(ECO1_DIR)/inputs.sha
	$(call layout,$(ECO1_DIR),$(FLOW_SCRIPTS)/functional_eco.tcl,eco1,$(BE_ENV) INPUT=$(RELEASE_DB) DELTA=$(DELTA) CHAINS=$(RELEASE_CHAINS) HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=0 VT_SETUP_MARGIN=$(VT_SETUP_MARGIN))
	@cat $(ECO1_DIR)/eco1_before.summary $(ECO1_DIR)/eco1.summary $(ECO1_DIR)/eco1_figures.txt

# ------------------------------------------------------------------------------
# Picture with the ECO's cells marked
# ------------------------------------------------------------------------------
MARKED_PICTURE := $(VIEWS_DIR)/feldspar_fti_eco1.png

picture: $(MARKED_PICTURE)

$(MARKED_PICTURE): $(FINAL_DB) flow/picture_marked.py
	$(PYTHON_EXE) flow/picture_marked.py --def $(FINAL_DEF) --start $(RELEASE_DEF) \
	    --lef $(KIT_LEFS) --out $@

# ==============================================================================
# Makefile : feldspar_fti from RTL through placement
# ==============================================================================
# A stage reruns only when the content of its inputs changes: each stage
# depends on a stamp of input hashes that is rewritten only when it differs.

.DEFAULT_GOAL := all

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# Without GRADE the release 1.0 grade at 941 ps is built. GRADE=1500 builds the
# 1.5 GHz grade from its own settings, in a build folder of its own.
GRADE ?=
ifneq ($(GRADE),)
include grades/$(GRADE)/grade.mk
else
unexport CLK_PERIOD
endif

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------
# ECO=1 builds functional ECO 1 on the release 1.0 layout, and GRADE=1500 ECO=3
# builds functional ECO 3 on the grade's, each in a build folder of its own.
# Each ECO's settings name the layout that it applies to.
ECO ?=
ifneq ($(ECO),)
ifeq ($(OUTLINE),)
include eco/$(ECO)/eco.mk
endif
endif

# ------------------------------------------------------------------------------
# Outline of a derivative
# ------------------------------------------------------------------------------
# OUTLINE=compact builds the compact derivative: ECO 1's RTL laid out anew in
# its own outline, in a build folder of its own. It is not a grade. Its spare
# base (BASE=spares) and a metal-only ECO on that base (ECO=2) are layers of
# the outline's own settings, which include them.
OUTLINE ?=
BASE    ?=
ifneq ($(OUTLINE),)
ifneq ($(GRADE),)
$(error OUTLINE=$(OUTLINE) is a layout of its own, not one of GRADE)
endif
include outlines/$(OUTLINE)/outline.mk
else ifneq ($(BASE),)
$(error BASE=$(BASE) is a base of a derivative outline: set OUTLINE too)
endif

include tools/tools.mk
include tools/backend_options.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn global_place place equivalence ci-flow clean-flow FORCE

FLOW_BUILD   ?= build/flow
FLOW_SCRIPTS ?= flow
FUNC_SDC     ?= constraints/func.sdc
RTL_DIR      ?= rtl
PIN_TABLE    ?=

# Floorplan settings that a derivative replaces; the defaults are release
# 1.0's: its outline file, every pin from PIN_TABLE where one is given, and a
# global placement density of 0.60.
OUTLINE_FILE    ?= $(FLOW_SCRIPTS)/outline.tcl
PIN_TABLE_EDGES ?=
PLACE_DENSITY   ?= 0.60

RTL_FILES := fti_pkg.sv $(filter-out fti_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv))))
RTL       := $(addprefix $(RTL_DIR)/,$(RTL_FILES))

SYNTH_DIR  := $(FLOW_BUILD)/synth
FLOOR_DIR  := $(FLOW_BUILD)/floorplan
SCAN_DIR   := $(FLOW_BUILD)/scan
PDN_DIR    := $(FLOW_BUILD)/pdn
GLOBAL_DIR := $(FLOW_BUILD)/global_place
PLACE_DIR  := $(FLOW_BUILD)/place
EQUIV_DIR  := $(FLOW_BUILD)/equivalence

# $(call stamp,FILES,WORDS): hashes of the files and the words, kept in $@
# and replaced only when they change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: views

# ------------------------------------------------------------------------------
# RTL of a grade
# ------------------------------------------------------------------------------
# A grade's RTL is a copy of rtl/ with the grade's patch applied, so that the
# release 1.0 sources stay as they were signed off.
.PHONY: grade-rtl
grade-rtl: $(RTL)

ifneq ($(RTL_DIR),rtl)
$(RTL_DIR)/patch.sha: FORCE
	$(call stamp,rtl/*.sv $(RTL_PATCH),)

$(RTL_DIR)/applied: $(RTL_DIR)/patch.sha
	rm -f $(RTL_DIR)/*.sv
	cp rtl/*.sv $(RTL_DIR)/
	for file in $(RTL_PATCH); do patch -p1 -s --no-backup-if-mismatch -d $(RTL_DIR)/.. < $$file || exit 1; done
	@touch $@

$(RTL): $(RTL_DIR)/applied ;
endif

# ------------------------------------------------------------------------------
# Bench of an ECO
# ------------------------------------------------------------------------------
# An ECO's bench and model are copies of tb/ and model/ with the ECO's patch
# applied, so that the locked bench stays as it is.
BENCH_DIR ?=
BENCH      = $(if $(BENCH_DIR),$(BENCH_DIR)/applied)
MODEL_DIR  = $(if $(BENCH_DIR),$(BENCH_DIR)/model,model)

.PHONY: bench
bench: $(BENCH)

ifneq ($(BENCH_DIR),)
$(BENCH_DIR)/patch.sha: FORCE
	$(call stamp,tb/*.sv tb/models/* model/*.sv $(BENCH_PATCH),)

$(BENCH_DIR)/applied: $(BENCH_DIR)/patch.sha
	rm -rf $(BENCH_DIR)/tb $(BENCH_DIR)/model
	cp -r tb model $(BENCH_DIR)/
	for file in $(BENCH_PATCH); do if [ -s $$file ]; then patch -p1 -s --no-backup-if-mismatch -d $(BENCH_DIR) < $$file || exit 1; fi; done
	@touch $@
endif

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(SYNTH_DIR)/synth.v

# A change built like an earlier synthesis names that run's choices file in
# SYNTH_LIKE.
SYNTH_LIKE ?=
export SYNTH_LIKE

$(SYNTH_DIR)/inputs.sha: $(RTL) $(KEEP_REGISTERS) $(SYNTH_LIKE) FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(KEEP_REGISTERS) $(SYNTH_LIKE),$(SYNTHESIS_VERSION) $(FUNC_SDC))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesis,$(SYNTH_DIR),$(FUNC_SDC),$(RTL))
	@cat $(SYNTH_DIR)/synth_vt.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FUNC_SDC) PIN_TABLE=$(PIN_TABLE) \
            OUTLINE_FILE=$(OUTLINE_FILE) PIN_TABLE_EDGES="$(PIN_TABLE_EDGES)" PLACE_DENSITY=$(PLACE_DENSITY)
PIN_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,pins.tcl pins_north.tcl outline.tcl)
COMMON    = $(FLOW_SCRIPTS)/libraries.tcl tools/tools.mk

floorplan: $(FLOOR_DIR)/floorplan.odb

$(FLOOR_DIR)/inputs.sha: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(SYNTH_DIR)/synth.v $(FUNC_SDC) $(COMMON) $(PIN_TABLE) $(OUTLINE_FILE) $(PIN_SCRIPTS) $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl constraints.tcl),$(LAYOUT_VERSION) $(PIN_TABLE_EDGES))

$(FLOOR_DIR)/floorplan.odb: $(FLOOR_DIR)/inputs.sha
	$(call layout,$(FLOOR_DIR),$(FLOW_SCRIPTS)/floorplan.tcl,floorplan,$(STAGE_ENV) NETLIST=$(SYNTH_DIR)/synth.v)
	@grep -h "^Outline\|^Regions" $(FLOOR_DIR)/floorplan.log

scan: $(SCAN_DIR)/scan.odb

$(SCAN_DIR)/inputs.sha: $(FLOOR_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOOR_DIR)/floorplan.odb $(COMMON) $(FLOW_SCRIPTS)/scan_swap.tcl,$(LAYOUT_VERSION))

$(SCAN_DIR)/scan.odb: $(SCAN_DIR)/inputs.sha
	$(call layout,$(SCAN_DIR),$(FLOW_SCRIPTS)/scan_swap.tcl,scan,$(STAGE_ENV) INPUT=$(FLOOR_DIR)/floorplan.odb)

pdn: $(PDN_DIR)/pdn.odb

$(PDN_DIR)/inputs.sha: $(SCAN_DIR)/scan.odb FORCE
	$(call stamp,$(SCAN_DIR)/scan.odb $(COMMON) $(FLOW_SCRIPTS)/pdn.tcl,$(LAYOUT_VERSION))

$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha
	$(call layout,$(PDN_DIR),$(FLOW_SCRIPTS)/pdn.tcl,pdn,$(STAGE_ENV) INPUT=$(SCAN_DIR)/scan.odb)

global_place: $(GLOBAL_DIR)/global_place.odb

$(GLOBAL_DIR)/inputs.sha: $(PDN_DIR)/pdn.odb FORCE
	$(call stamp,$(PDN_DIR)/pdn.odb $(FUNC_SDC) $(COMMON) $(PIN_TABLE) $(PIN_SCRIPTS) $(addprefix $(FLOW_SCRIPTS)/,global_place.tcl constraints.tcl scan_stitch.tcl checks.tcl report_vt.tcl),$(LAYOUT_VERSION) $(PIN_TABLE_EDGES) $(PLACE_DENSITY))

$(GLOBAL_DIR)/global_place.odb: $(GLOBAL_DIR)/inputs.sha
	$(call layout,$(GLOBAL_DIR),$(FLOW_SCRIPTS)/global_place.tcl,global_place,$(STAGE_ENV) INPUT=$(PDN_DIR)/pdn.odb)
	@cat $(GLOBAL_DIR)/vt.txt

place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/inputs.sha: $(GLOBAL_DIR)/global_place.odb FORCE
	$(call stamp,$(GLOBAL_DIR)/global_place.odb $(FUNC_SDC) $(COMMON) $(addprefix $(FLOW_SCRIPTS)/,place.tcl constraints.tcl checks.tcl report_vt.tcl report_units.tcl),$(LAYOUT_VERSION))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha
	$(call layout,$(PLACE_DIR),$(FLOW_SCRIPTS)/place.tcl,place,$(STAGE_ENV) INPUT=$(GLOBAL_DIR)/global_place.odb)
	@grep -h "^worst slack\|^tns" $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/vt.txt $(PLACE_DIR)/units.txt

# ------------------------------------------------------------------------------
# Equivalence of the last CI netlist with the RTL
# ------------------------------------------------------------------------------
equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha: $(GLOBAL_DIR)/global_place.odb FORCE
	$(call stamp,$(GLOBAL_DIR)/global_place.v $(SYNTH_DIR)/synth.v $(RTL) tools/equivalence.sh tools/drop_port.py tools/tools.mk,$(EQUIVALENCE_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	$(call equivalence,$(EQUIV_DIR)/run,$(GLOBAL_DIR)/global_place.v,$(SYNTH_DIR)/stages,$(RTL))
	@touch $@

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# Through global placement and scan stitching. The stages fail on a constraint
# that matches nothing, an unconstrained endpoint, an illegal macro and an
# unconnected supply pin; the netlist must then prove equal to the RTL. An ECO
# names its own steps in CI_FLOW.
CI_FLOW ?= global_place equivalence

ci-flow: $(CI_FLOW)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The test command of the README. Every step runs, and the last line counts them.
CI_BUILD    ?= build/ci
CI_STEPS    := ci-function ci-model ci-flow check-floorplan check-xprop-rtl ci-early
SIGNOFF_CFG ?= signoff/feldspar_fti.toml
MODEL_FILES  = $(RTL_DIR)/fti_pkg.sv $(MODEL_DIR)/fti_model_pkg.sv $(MODEL_DIR)/fti_model_check.sv

.PHONY: ci ci-function ci-model ci-early signoff

# The steps run for release 1.0, then for each grade in CI_GRADES, each ECO
# in CI_ECOS and each derivative outline in CI_OUTLINES. A derivative's RTL,
# testbench and model are an ECO's, whose own steps run them, so it adds only
# its flow, floorplan check and early sign-off.
CI_GRADES        ?= 1500
CI_ECOS          ?= 1
CI_OUTLINES      ?= compact
CI_OUTLINE_STEPS := ci-flow check-floorplan ci-early

# The compact derivative's spare base runs its stage and early sign-off. The
# metal-only ECO on it also runs its function sign-off, model cases and the
# mutants of its change, since its RTL and bench are its own.
CI_BASES        ?= spares
CI_BASE_STEPS   := ci-flow ci-early
CI_COMPACT_ECOS ?= 2
CI_METAL_STEPS  := ci-function ci-model check-change-mutants ci-flow ci-early

# A functional ECO on the 1.5 GHz grade runs the same steps as the metal-only
# ECO, its stage included.
CI_GRADE_ECOS      ?= 3
CI_GRADE_ECO_STEPS := ci-function ci-model check-change-mutants ci-flow ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS) $(foreach grade,$(CI_GRADES),$(addprefix grade$(grade):,$(CI_STEPS))) \
	            $(foreach eco,$(CI_ECOS),$(addprefix eco$(eco):,$(CI_STEPS))) \
	            $(foreach outline,$(CI_OUTLINES),$(addprefix outline-$(outline):,$(CI_OUTLINE_STEPS))) \
	            $(foreach base,$(CI_BASES),$(addprefix compact-BASE=$(base):,$(CI_BASE_STEPS))) \
	            $(foreach eco,$(CI_COMPACT_ECOS),$(addprefix compact-ECO=$(eco):,$(CI_METAL_STEPS))) \
	            $(foreach eco,$(CI_GRADE_ECOS),$(addprefix grade-eco$(eco):,$(CI_GRADE_ECO_STEPS))); do \
	  case $$step in \
	    grade-eco*:*) prefix=$${step%%:*}; settings="GRADE=1500 ECO=$${prefix#grade-eco}" ;; \
	    grade*:*)   prefix=$${step%%:*}; settings="GRADE=$${prefix#grade}" ;; \
	    eco*:*)     prefix=$${step%%:*}; settings="ECO=$${prefix#eco}" ;; \
	    outline-*:*) prefix=$${step%%:*}; settings="OUTLINE=$${prefix#outline-}" ;; \
	    compact-*:*) prefix=$${step%%:*}; settings="OUTLINE=compact $${prefix#compact-}" ;; \
	    *)           settings= ;; \
	  esac; \
	  target=$${step#*:}; \
	  if $(MAKE) --no-print-directory $$settings $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: $(RTL) $(BENCH)
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function

ci-model: $(RTL) $(BENCH)
	$(call simulate,fti_model_check,$(MODEL_FILES))

CI_EARLY_DB ?= $(GLOBAL_DIR)/global_place.odb

ci-early: $(CI_EARLY_DB)
	signoff run $(SIGNOFF_CFG) --early $(CI_EARLY_DB:.odb=.def) --out $(CI_BUILD)/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Rebuilds every stage whose inputs changed, then runs the whole sign-off and
# the project's own checks. Both always run; either failing fails the target.
SIGNOFF_OUT ?= build/signoff/feldspar_fti

signoff: views $(RTL) $(BENCH)
	@status=0; \
	signoff run $(SIGNOFF_CFG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Every design of the releases
# ------------------------------------------------------------------------------
# release-views rebuilds the hand-off views of all seven designs from committed
# files; release-signoff then runs `make signoff` and the release bars of each.
# They run one design at a time, since the later designs start from the final
# databases of the earlier ones and share their stamps. Every design runs, and
# the last line counts them.
RELEASE_DESIGNS := release-1.0: grade-1500:GRADE=1500 eco-1:ECO=1 compact:OUTLINE=compact \
                   compact-base:OUTLINE=compact,BASE=spares compact-eco-2:OUTLINE=compact,ECO=2 \
                   grade-eco-3:GRADE=1500,ECO=3

.PHONY: release-views release-signoff
release-views:
	@passed=0; failed=0; \
	for design in $(RELEASE_DESIGNS); do \
	  settings=$$(echo $${design#*:} | tr , ' '); \
	  if $(MAKE) --no-print-directory $$settings views; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "design failed: $${design%%:*}"; fi; \
	done; \
	echo "$$passed built, $$failed failed"; \
	test $$failed -eq 0

release-signoff:
	@passed=0; failed=0; \
	for design in $(RELEASE_DESIGNS); do \
	  settings=$$(echo $${design#*:} | tr , ' '); \
	  if $(MAKE) --no-print-directory $$settings signoff && \
	     $(MAKE) --no-print-directory $$settings release-bars; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "design failed: $${design%%:*}"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release bars of one design, in a folder of their own
.PHONY: release-bars
release-bars: views
	signoff run $(SIGNOFF_CFG) --release --out $(SIGNOFF_OUT)-release

# Table of the release 1.0 signal pins, which a grade's layout takes; made
# from the release 1.0 final DEF and committed
.PHONY: pin-table
pin-table:
	$(MAKE) --no-print-directory GRADE= build/be/vt_recovery/vt_recovery.odb
	python3 flow/pin_table.py build/be/vt_recovery/vt_recovery.def \
	    --source "release 1.0 (final DEF $$(sha256sum build/be/vt_recovery/vt_recovery.def | cut -c1-8))" \
	    --out grades/1500/pins.tsv

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/scan \
	       $(FLOW_BUILD)/pdn $(FLOW_BUILD)/global_place $(FLOW_BUILD)/place $(FLOW_BUILD)/equivalence

# ------------------------------------------------------------------------------
# The project's own checks
# ------------------------------------------------------------------------------
include checks/checks.mk

# ------------------------------------------------------------------------------
# Back end: clock trees, routing, ECO and hand-off views
# ------------------------------------------------------------------------------
include flow/backend.mk

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------
ifneq ($(ECO),)
include eco/$(ECO)/rules.mk
endif

# ------------------------------------------------------------------------------
# Derivative outline
# ------------------------------------------------------------------------------
ifneq ($(OUTLINE),)
include outlines/$(OUTLINE)/rules.mk
endif

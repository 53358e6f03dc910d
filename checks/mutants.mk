# ==============================================================================
# mutants.mk : make rule of the mutants of a functional change
# ==============================================================================
# Included by checks/checks.mk. Each patch in the change's
# mutant folder is applied to a copy of its RTL, and the change's own run must
# fail on every copy and pass on the RTL as patched.

.PHONY: check-change-mutants

CHANGE_MUTANTS ?= eco/$(ECO)/mutants
CHANGE_RUN     ?= +test=error_limit

check-change-mutants: $(RTL) $(BENCH)
	python3 checks/change_mutants.py --rtl $(RTL_DIR) --bench $(BENCH_DIR) \
	    --mutants $(CHANGE_MUTANTS) --run '$(CHANGE_RUN)' --simulator '$(FOUR_STATE_SIM)' \
	    --out $(CHECKS_BUILD)/change_mutants

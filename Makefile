# Caserta-UMVE build

SHELL := /bin/bash

include Makefile.flow
-include Makefile.checks
include tests/apb_unit.mk
include tests/reset_top.mk

.PHONY: all model-test cases-check bench early gate ci ci-steps signoff signoff-level views pin-table

all: place

# Model and test inputs
model-test:
	python3 -m pytest -q tests

cases-check:
	@echo "cases: regenerating tests/cases into build/cases"
	@rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases
	@echo "cases: tests/cases matches its generator"

# RTL testbench, coverage and mutants, as the sign-off runs them
bench:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL)-bench

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/$(LEVEL)-early

# The whole flow of every level from a clean build folder, its sign-off and the project's own checks on its
# final layout. Every level runs, and the target fails if any of them fails.
signoff:
	@failed=""; for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory signoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL at$$failed"; exit 1; fi; \
	echo "signoff: every level passed, $(LEVELS)"

SIGNOFF_OUT = build/signoff/$(LEVEL)
FINAL_CHECKS = check-floorplan check-slvt check-sram-gates check-fanout check-stages check-scan check-xprop check-idle-gap check-gates equiv check-views check-leakage

signoff-level:
	rm -rf $(FLOW_DIR)
	$(MAKE) --no-print-directory finish
	@set -o pipefail; signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) | tee $(FLOW_DIR)/signoff.log; \
	verdict=$$?; failed=0; for check in $(FINAL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_DEF=$(FINAL_DEF) CHECK_DIR=$(FLOW_DIR)/checks \
	        CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $(LEVEL), the sign-off command ended with exit $$verdict, and $$failed of the project's own checks failed"; \
	[ $$verdict -eq 0 ] && [ $$failed -eq 0 ]

# Hand-off views of every level
views:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory level-views LEVEL=$$level || exit 1; done

# Pin table of the integration notes, from the final layout of a named run
PIN_TABLE_RUN ?= $(error give PIN_TABLE_RUN, the name of the run whose layout is in $(FLOW_DIR))
pin-table:
	python3 scripts/pin_table.py $(FINAL_DEF) --out doc/pin_table.rst --run $(PIN_TABLE_RUN)

# Gate of the placed design: constraints that match nothing, unconstrained endpoints, macros, supplies
gate:
	@test -f $(FLOW_DIR)/place/umve.odb || { echo "gate: FAIL, no placed design in $(FLOW_DIR)/place"; exit 1; }
	$(PNR_CMD) flow/gate.tcl > $(FLOW_DIR)/place/gate.log 2>&1 || { grep "^gate" $(FLOW_DIR)/place/gate.log; exit 1; }
	@grep "^gate" $(FLOW_DIR)/place/gate.log

# Continuous integration: every step runs, the common steps first and then the two levels' steps side by
# side, each level in its own build folder and log; the last line counts them all
CI_STEPS = model-test cases-check apb-unit apb-unit-broken reset-top
CI_LEVEL_STEPS = bench place gate equiv early check-floorplan check-slvt check-xprop
CI_DIR = build/ci

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_STEPS)" CI_RESULT=$(CI_DIR)/common.result
	@echo "ci: the steps of $(LEVELS) run side by side, logs in $(CI_DIR)"
	@for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory ci-steps LEVEL=$$level CI_LIST="$(CI_LEVEL_STEPS)" CI_PREFIX=$$level: \
	        CI_RESULT=$(CI_DIR)/$$level.result > $(CI_DIR)/$$level.log 2>&1 & \
	done; wait
	@for level in $(LEVELS); do echo "ci: log of $$level"; cat $(CI_DIR)/$$level.log; done
	@passed=0; failed=0; failures=""; \
	for part in common $(LEVELS); do \
	    if [ -f $(CI_DIR)/$$part.result ]; then \
	        read p f rest < $(CI_DIR)/$$part.result; passed=$$((passed + p)); failed=$$((failed + f)); [ -z "$$rest" ] || failures="$$failures $$rest"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$part(no result)"; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The steps of one part of the CI, in turn; the result file holds the counts and the failed steps
ci-steps:
	@passed=0; failed=0; failures=""; \
	for target in $(CI_LIST); do \
	    step=$(CI_PREFIX)$$target; \
	    echo "ci: step $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed $$failed$$failures" > $(CI_RESULT)

# APB register unit test

# Take the simulator from the tools when run alone
ifndef XPROP_SIM
include Makefile.level
include tools/sim.mk
endif

# Leave the default goal of a makefile that includes this one as it was
apb_unit_default_goal := $(.DEFAULT_GOAL)

# RTL_DIR names the folder of the RTL under test, for example a copy of an earlier release's rtl/.
# The log takes the folder's name.
RTL_DIR ?= rtl
APB_UNIT_DIR = build/apb_unit
APB_UNIT_BROKEN_DIR = $(APB_UNIT_DIR)/broken
APB_UNIT_TB = tests/apb_unit_tb.sv
APB_UNIT_SOURCE = $(RTL_DIR)/umve_apb.sv
APB_UNIT_HANDSHAKE = $(RTL_DIR)/umve_handshake.sv
APB_UNIT_RTL = $(addprefix $(RTL_DIR)/,umve_sync.sv umve_clock_gate.sv umve_revision.sv)
APB_UNIT_MODELS = sim/ICGx1_ASAP7_75t_R.sv
APB_UNIT_CELLS = $(APB_UNIT_DIR)/cells/cells.v
APB_UNIT_LOG = $(APB_UNIT_DIR)/$(notdir $(RTL_DIR)).log
APB_UNIT_SECONDS = 60

# Run the testbench on one version of umve_apb.sv and umve_handshake.sv
# Arguments: the two files, the log. The cell models give the revision's tie cells.
apb_unit_run = timeout $(APB_UNIT_SECONDS) $(XPROP_SIM) --top apb_unit_tb $(APB_UNIT_TB) $(1) $(2) $(APB_UNIT_RTL) \
    $(APB_UNIT_MODELS) -v $(APB_UNIT_CELLS) > $(3) 2>&1

.PHONY: apb-unit apb-unit-broken

$(APB_UNIT_CELLS): flow/settings.tcl
	@$(MAKE) -s --no-print-directory -f Makefile.checks CHECK_DIR=$(APB_UNIT_DIR) $@ \
	    || { echo "apb_unit: FAIL, no cell models"; exit 1; }

# The test on the RTL
apb-unit: $(APB_UNIT_CELLS)
	@mkdir -p $(APB_UNIT_DIR)
	@for file in $(APB_UNIT_TB) $(APB_UNIT_SOURCE) $(APB_UNIT_HANDSHAKE) $(APB_UNIT_RTL) $(APB_UNIT_MODELS); do \
	    test -f $$file || { echo "apb_unit: FAIL, no $$file"; exit 1; }; \
	done
	@echo "apb_unit: run on $(APB_UNIT_SOURCE), log $(APB_UNIT_LOG)"
	@log=$(APB_UNIT_LOG); start=$$(date +%s); \
	$(call apb_unit_run,$(APB_UNIT_SOURCE),$(APB_UNIT_HANDSHAKE),$$log); status=$$?; \
	grep "^apb_unit:" $$log; \
	verdicts=$$(grep -c "^apb_unit: \(PASS\|FAIL\)" $$log); \
	if [ $$status = 124 ]; then reason="timed out after $(APB_UNIT_SECONDS) s"; \
	elif [ $$status != 0 ]; then reason="simulator exit $$status"; \
	elif [ $$verdicts != 1 ] || ! grep -q "^apb_unit: PASS, [0-9]* checks$$" $$log; then reason="no single PASS line"; \
	else reason=""; fi; \
	if [ -n "$$reason" ]; then tail -3 $$log; echo "apb_unit: FAIL on $(RTL_DIR), $$reason"; exit 1; fi; \
	echo "apb_unit: passed on $(RTL_DIR) in $$(( $$(date +%s) - start )) s"

# The test on broken copies, each of which it must fail
# A copy's folder holds the files that it breaks, and the others come from RTL_DIR. A copy counts as caught
# only when the testbench ran and printed its FAIL line.
apb-unit-broken: $(APB_UNIT_CELLS)
	@rm -rf $(APB_UNIT_BROKEN_DIR)
	@python3 tests/apb_unit_broken.py $(RTL_DIR) $(APB_UNIT_BROKEN_DIR) \
	    || { echo "apb_unit_broken: FAIL, no broken copies"; exit 1; }
	@caught=0; failures=""; \
	for folder in $(APB_UNIT_BROKEN_DIR)/*/; do \
	    name=$$(basename $$folder); log=$${folder}run.log; start=$$(date +%s); \
	    registers=$(APB_UNIT_SOURCE); handshake=$(APB_UNIT_HANDSHAKE); \
	    if [ -f $${folder}umve_apb.sv ]; then registers=$${folder}umve_apb.sv; fi; \
	    if [ -f $${folder}umve_handshake.sv ]; then handshake=$${folder}umve_handshake.sv; fi; \
	    $(call apb_unit_run,$$registers,$$handshake,$$log); status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep -m 1 "^apb_unit: FAIL" $$log | sed 's/^apb_unit: FAIL, //'); \
	    if [ $$status = 124 ]; then result="did not finish in $(APB_UNIT_SECONDS) s"; \
	    elif [ $$status != 0 ] && [ -n "$$verdict" ]; then result=""; \
	    elif [ $$status = 0 ] && grep -q "^apb_unit: PASS" $$log; then result="survived, the test passed"; \
	    else result="did not run, simulator exit $$status"; tail -3 $$log; fi; \
	    if [ -z "$$result" ]; then \
	        caught=$$((caught + 1)); echo "apb_unit_broken: $$name caught in $$seconds s, $$verdict"; \
	    else \
	        echo "apb_unit_broken: $$name $$result"; failures="$$failures, $$name $$result"; \
	    fi; \
	done; \
	if [ $$caught = 0 ] && [ -z "$$failures" ]; then failures=", no copies run"; fi; \
	if [ -n "$$failures" ]; then echo "apb_unit_broken: FAIL$$failures"; exit 1; fi; \
	echo "apb_unit_broken: PASS, the test failed on all $$caught broken copies"

.DEFAULT_GOAL := $(apb_unit_default_goal)

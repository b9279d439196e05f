# Short core resets at the top level

# Take the simulator and the level's files when run alone
ifndef XPROP_SIM
include Makefile.level
include tools/sim.mk
endif

# Leave the default goal of a makefile that includes this one as it was
reset_top_default_goal := $(.DEFAULT_GOAL)

# RTL_DIR names the folder of the RTL under test, for example a copy of an earlier release's rtl/.
# The log takes the folder's name.
RTL_DIR ?= rtl
RESET_TOP_DIR = build/reset_top
RESET_TOP_TB = tests/reset_top_tb.sv
RESET_TOP_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(RTL_FILES))
RESET_TOP_MODELS = sim/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS)
RESET_TOP_CELLS = $(RESET_TOP_DIR)/cells/cells.v
RESET_TOP_LOG = $(RESET_TOP_DIR)/$(notdir $(RTL_DIR)).log
RESET_TOP_SECONDS = 120

.PHONY: reset-top

$(RESET_TOP_CELLS): flow/settings.tcl
	@$(MAKE) -s --no-print-directory -f Makefile.checks CHECK_DIR=$(RESET_TOP_DIR) $@ \
	    || { echo "reset_top: FAIL, no cell models"; exit 1; }

# A failed assertion makes the run exit 1, and the log's first lines that the testbench did not print show it
reset-top: $(RESET_TOP_CELLS)
	@mkdir -p $(RESET_TOP_DIR)
	@for file in $(RESET_TOP_TB) $(RESET_TOP_RTL) $(RESET_TOP_MODELS); do \
	    test -f $$file || { echo "reset_top: FAIL, no $$file"; exit 1; }; \
	done
	@echo "reset_top: run on $(RTL_DIR), log $(RESET_TOP_LOG)"
	@log=$(RESET_TOP_LOG); start=$$(date +%s); \
	timeout $(RESET_TOP_SECONDS) $(XPROP_SIM) --top reset_top_tb $(RESET_TOP_TB) $(RESET_TOP_RTL) $(RESET_TOP_MODELS) \
	    -v $(RESET_TOP_CELLS) > $$log 2>&1; status=$$?; \
	grep "^reset_top:" $$log; \
	verdicts=$$(grep -c "^reset_top: \(PASS\|FAIL\)" $$log); \
	if [ $$status = 124 ]; then reason="timed out after $(RESET_TOP_SECONDS) s"; \
	elif [ $$status != 0 ]; then \
	    grep -v "^reset_top:" $$log | head -2; \
	    reason="simulator exit $$status, from a failed assertion, an error report or a crash, the first other lines of the log shown above"; \
	elif [ $$verdicts != 1 ] || ! grep -q "^reset_top: PASS, [0-9]* checks$$" $$log; then reason="no single PASS line"; \
	else reason=""; fi; \
	if [ -n "$$reason" ]; then tail -3 $$log; echo "reset_top: FAIL on $(RTL_DIR), $$reason"; exit 1; fi; \
	echo "reset_top: passed on $(RTL_DIR) in $$(( $$(date +%s) - start )) s"

.DEFAULT_GOAL := $(reset_top_default_goal)

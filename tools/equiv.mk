# Equivalence of the placed netlist with the RTL

EQUIV_DIR = $(CHECK_DIR)/equiv
EQUIV_JOB = tools/equiv.yaml
# The checker's search for a relation between free registers depends on how its threads meet: on
# release 1.8's grade it found none in two of ten runs alone and in four of six runs side by side. With
# the synthesis stages as hints it found one in every run. An answer of 2 (no proof, no difference) is
# searched again, up to six times; only a proof passes, and a difference fails at once. The hints guide
# the search alone, and nothing in them is taken as proved.
EQUIV_HINTS = $(FLOW_DIR)/synth/hints
EQUIV_ATTEMPTS = 1 2 3 4 5 6
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(LIBERTY_FILES)))

.PHONY: equiv

# The checker refuses inputs in its working folder and paths through a link, so it runs in the real
# folder with its inputs one level down. The scan outputs leave both designs, as the RTL ties them low.
equiv: $(CHECK_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from $(words $(RTL_FILES)) RTL files"
	@gatesyn ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -5 $(EQUIV_DIR)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	@python3 scripts/netlist_copy.py $(CHECK_NETLIST) $(EQUIV_DIR)/in/$(TOP).v --drop-port scan_out
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv: FAIL, no synthesis hints in $(EQUIV_HINTS)"; exit 1; }
	@cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	@sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving $(CHECK_NETLIST) against the RTL in $(EQUIV_DIR)"
	@cd "$$(realpath $(EQUIV_DIR))" && for attempt in $(EQUIV_ATTEMPTS); do \
	    rm -f report.json; eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; echo $$status > status; \
	    cp eqcheck.out eqcheck_$$attempt.out; [ ! -f report.json ] || cp report.json report_$$attempt.json; \
	    verdict=$$(grep -ho 'Verdict: [A-Z-]*' eqcheck.out | head -1); \
	    echo "equiv: search $$attempt: $${verdict:-no verdict}, exit $$status"; \
	    [ "$$status" = 2 ] || break; \
	done
	@grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out | sed 's/^.*\] //' || true
	@status=$$(cat $(EQUIV_DIR)/status); \
	if [ "$$status" = 0 ]; then \
	    echo "equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low"; \
	else \
	    tail -5 $(EQUIV_DIR)/eqcheck.out; \
	    echo "equiv: FAIL, the checker ended with exit $$status (1 unequal, 2 no answer, 3 to 5 refused or not run)"; \
	    exit 1; \
	fi

# Scan shift and four-state simulations

.PHONY: scan-shift-engine scan-shift-top check-scan-shift-bad-input
.PHONY: four-state-engine four-state-top check-four-state-bad-input

SCAN_WORK := build/scan_work
ENGINE_SCAN_ORDER ?= $(ENGINE)/reports/scan_chains.txt
TOP_SCAN_ORDER ?= $(TOP)/reports/scan_chains.txt
SCAN_SHIFT_FILES := scripts/scan_shift/run.sh scripts/scan_shift/scan_shift_tb.sv scripts/scan_shift/cell_models.tcl
FOUR_STATE_FILES := scripts/four_state/run.sh scripts/four_state/four_state_tb.sv

# Shift through every chain of the final netlists
scan-shift-engine: $(ENGINE)/6_final.v $(SCAN_SHIFT_FILES)
	scripts/scan_shift/run.sh engine $(ENGINE)/6_final.v $(ENGINE_SCAN_ORDER)

scan-shift-top: $(TOP)/6_final.v $(ENGINE)/6_final.v $(SCAN_SHIFT_FILES)
	scripts/scan_shift/run.sh top $(TOP)/6_final.v $(TOP_SCAN_ORDER) $(ENGINE)/6_final.v $(ENGINE_SCAN_ORDER)

# The shift must fail on an engine netlist with chain 1 cut
check-scan-shift-bad-input: $(ENGINE)/6_final.v $(SCAN_SHIFT_FILES) tests/faults/scan_broken_chain.tcl
	mkdir -p $(SCAN_WORK)
	tclsh tests/faults/scan_broken_chain.tcl $(ENGINE)/6_final.v $(ENGINE_SCAN_ORDER) $(SCAN_WORK)/broken_chain.v
	if SCAN_SHIFT_WORK=$(SCAN_WORK)/shift_broken \
	    scripts/scan_shift/run.sh engine $(SCAN_WORK)/broken_chain.v $(ENGINE_SCAN_ORDER) \
	    > $(SCAN_WORK)/broken_chain.log 2>&1; then \
	  echo "scan shift passed a cut chain"; exit 1; \
	fi
	grep '^chain 1: .*FAIL$$' $(SCAN_WORK)/broken_chain.log
	grep -x 'SCAN SHIFT FAIL' $(SCAN_WORK)/broken_chain.log

# No control output unknown after the minimum resets
four-state-engine: $(RTL) $(FOUR_STATE_FILES)
	scripts/four_state/run.sh engine

four-state-top: $(RTL) $(FOUR_STATE_FILES)
	scripts/four_state/run.sh top

# The four-state simulation must fail on an engine whose event queue count has no reset
check-four-state-bad-input: $(RTL) $(FOUR_STATE_FILES) tests/faults/four_state_no_queue_reset.patch
	rm -rf $(SCAN_WORK)/four_state_bad
	mkdir -p $(SCAN_WORK)/four_state_bad
	cp -r rtl $(SCAN_WORK)/four_state_bad/
	patch -p1 -d $(SCAN_WORK)/four_state_bad < tests/faults/four_state_no_queue_reset.patch
	if scripts/four_state/run.sh engine $(SCAN_WORK)/four_state_bad/rtl > $(SCAN_WORK)/four_state_bad.log 2>&1; then \
	  echo "four-state simulation passed an engine without a reset"; exit 1; \
	fi
	grep 'unknown output evt_valid' $(SCAN_WORK)/four_state_bad.log
	grep -x 'FOUR STATE FAIL' $(SCAN_WORK)/four_state_bad.log

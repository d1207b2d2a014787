# Checks of the final layouts and flat timing

CHECKS := build/checks_work
CHECK_FINAL := timeout 3600 $(OPENROAD) -no_init -exit scripts/check_final.tcl
ENGINE_FINAL_DB ?= $(ENGINE)/6_final.odb
TOP_FINAL_DB ?= $(TOP)/6_final.odb
FLAT_TOP_DIR ?= build/signoff/lre_array
FLAT_ENGINE_DIR ?= build/signoff/lre_engine
FLAT_SETUP_LIMIT ?= 0
FLAT_HOLD_LIMIT ?= 0

.PHONY: check-final-engine check-final-top flat-timing check-final-bad-input check-flat-bad-input

# SLVT share, port register clocks, keep-out, channels and utilization of each final database
check-final-engine: scripts/check_final.tcl
	mkdir -p $(CHECKS)
	LEVEL=lre_engine FINAL_DB=$(ENGINE_FINAL_DB) $(CHECK_FINAL) 2>&1 \
	  | tee $(CHECKS)/check_final_lre_engine.txt

check-final-top: scripts/check_final.tcl
	mkdir -p $(CHECKS)
	LEVEL=lre_array FINAL_DB=$(TOP_FINAL_DB) $(CHECK_FINAL) 2>&1 \
	  | tee $(CHECKS)/check_final_lre_array.txt

# Flat timing of the top with every engine's netlist and parasitics
flat-timing: scripts/flat_timing.sh scripts/flat_timing.tcl
	mkdir -p $(CHECKS)
	FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_ENGINE_DIR=$(FLAT_ENGINE_DIR) \
	  scripts/flat_timing.sh --setup-limit $(FLAT_SETUP_LIMIT) --hold-limit $(FLAT_HOLD_LIMIT) 2>&1 \
	  | tee $(CHECKS)/flat_timing.txt

# Damage a copy of a database and run the final check on it, which must fail
# on the damaged item (fault, level, source database, failing check)
final_fault = FINAL_DB=$(3) timeout 3600 $(OPENROAD) -no_init -exit tests/faults/final_$(1).tcl && \
  if LEVEL=$(2) FINAL_DB=$(CHECKS)/final_$(1).odb $(CHECK_FINAL) > $(CHECKS)/final_$(1).txt 2>&1; then \
    echo "check_final passed the fault $(1)"; exit 1; \
  fi && \
  grep '^check_final: $(4) FAILED' $(CHECKS)/final_$(1).txt

check-final-bad-input: scripts/check_final.tcl tests/faults/final_slvt.tcl tests/faults/final_keepout_cell.tcl \
    tests/faults/final_keepout_wire.tcl
	mkdir -p $(CHECKS)
	$(call final_fault,slvt,lre_engine,$(ENGINE_FINAL_DB),slvt)
	$(call final_fault,keepout_cell,lre_array,$(TOP_FINAL_DB),keepout)
	$(call final_fault,keepout_wire,lre_array,$(TOP_FINAL_DB),keepout)
	sed 's/^mean .*/mean 900.0/' build/lre_engine/views/lre_engine_slow_port_clock.txt > $(CHECKS)/engine_port_clock_late.txt
	if LEVEL=lre_array FINAL_DB=$(TOP_FINAL_DB) ENGINE_PORT_CLOCK=$(CHECKS)/engine_port_clock_late.txt \
	    $(CHECK_FINAL) > $(CHECKS)/final_port_clock_late.txt 2>&1; then \
	  echo "check_final passed engines whose port registers are clocked 900 ps after the pin"; exit 1; \
	fi
	grep '^check_final: clock/core_clk FAILED' $(CHECKS)/final_port_clock_late.txt
	grep 'block clock pins counted' $(CHECKS)/final_port_clock_late.txt

# Flat timing without the engine's parasitics must fail
check-flat-bad-input: scripts/flat_timing.sh scripts/flat_timing.tcl
	rm -rf $(CHECKS)/flat_bad
	mkdir -p $(CHECKS)/flat_bad/lre_engine/layout
	cp $(FLAT_ENGINE_DIR)/layout/final.v $(CHECKS)/flat_bad/lre_engine/layout/
	if FLAT_OUTPUT=$(CHECKS)/flat_bad FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_ENGINE_DIR=$(CHECKS)/flat_bad/lre_engine \
	    scripts/flat_timing.sh --modes func --corners ss > $(CHECKS)/flat_bad.txt 2>&1; then \
	  echo "flat timing passed without the engine's parasitics"; exit 1; \
	fi
	grep '^FLAT TIMING FAIL$$' $(CHECKS)/flat_bad.txt
	grep 'parasitics were absent' $(CHECKS)/flat_bad/func_ss.log

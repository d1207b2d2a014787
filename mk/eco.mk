# Kit update ECO levels, each on its frozen level's final database

KIT_ECO := build/kit_eco
KIT_ECO_FILES := $(KIT_ECO)/dont_use.txt $(KIT_ECO)/setRC.tcl $(KIT_ECO)/rcx_patterns.rules

.PHONY: kit-eco check-kit-eco check-kit-eco-bad-input

# ---------------------------------------------------------------------------
# Kit update: banned cells, layer RC and extraction rules, from the installed kit

$(KIT_ECO_FILES) &: scripts/kit_eco.tcl
	tclsh scripts/kit_eco.tcl $(KIT_ECO) 2>&1 | tee build/kit_eco.log

kit-eco: $(KIT_ECO_FILES)

check-kit-eco: $(KIT_ECO_FILES) scripts/check_kit_eco.tcl
	mkdir -p $(CHECKS)
	tclsh scripts/check_kit_eco.tcl $(KIT_ECO) 2>&1 | tee $(CHECKS)/check_kit_eco.txt

# A list with a cell left off and rules with M4 unscaled must fail the check
check-kit-eco-bad-input: $(KIT_ECO_FILES) scripts/check_kit_eco.tcl tests/faults/kit_eco_unscaled.tcl
	mkdir -p $(CHECKS)
	tclsh tests/faults/kit_eco_unscaled.tcl $(KIT_ECO) $(CHECKS)/kit_eco_unscaled
	if tclsh scripts/check_kit_eco.tcl $(CHECKS)/kit_eco_unscaled > $(CHECKS)/kit_eco_unscaled.txt 2>&1; then \
	  echo "the kit update check passed a bad list and unscaled rules"; exit 1; \
	fi
	grep '^check_kit_eco: list FAILED: .*missing {INVxp' $(CHECKS)/kit_eco_unscaled.txt
	grep '^check_kit_eco: rcx_patterns.rules FAILED' $(CHECKS)/kit_eco_unscaled.txt
	grep -x 'CHECK KIT ECO FAIL' $(CHECKS)/kit_eco_unscaled.txt

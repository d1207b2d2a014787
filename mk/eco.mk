# Kit update ECO levels, each on its frozen level's final database

KIT_ECO := build/kit_eco
KIT_ECO_FILES := $(KIT_ECO)/dont_use.txt $(KIT_ECO)/setRC.tcl $(KIT_ECO)/rcx_patterns.rules
ENGINE_ECO := build/lre_engine_eco
TOP_ECO := build/lre_array_eco
ECO_STAGE := flow/stages/eco.tcl flow/stages/run.tcl $(KIT_ECO_FILES)
ECO_ROUTE := flow/stages/eco_route.tcl scripts/eco_route.sh

.PHONY: kit-eco check-kit-eco check-kit-eco-bad-input eco-engine eco-top check-banned check-banned-bad-input

# ---------------------------------------------------------------------------
# Kit update: banned cells, layer RC and extraction rules, from the installed kit

$(KIT_ECO_FILES) &: scripts/kit_eco.tcl
	tclsh scripts/kit_eco.tcl $(KIT_ECO) 2>&1 | tee build/kit_eco.log

kit-eco: $(KIT_ECO_FILES)

check-kit-eco: $(KIT_ECO_FILES) scripts/check_kit_eco.tcl
	mkdir -p $(CHECKS)
	tclsh scripts/check_kit_eco.tcl $(KIT_ECO) 2>&1 | tee $(CHECKS)/check_kit_eco.txt

# A list with a cell left off, the kit's own SLVT inverters and rules with M4
# unscaled must fail the check
check-kit-eco-bad-input: $(KIT_ECO_FILES) scripts/check_kit_eco.tcl tests/faults/kit_eco_unscaled.tcl
	mkdir -p $(CHECKS)
	tclsh tests/faults/kit_eco_unscaled.tcl $(KIT_ECO) $(CHECKS)/kit_eco_unscaled
	if tclsh scripts/check_kit_eco.tcl $(CHECKS)/kit_eco_unscaled > $(CHECKS)/kit_eco_unscaled.txt 2>&1; then \
	  echo "the kit update check passed a bad list and unscaled rules"; exit 1; \
	fi
	grep '^check_kit_eco: list FAILED: .*missing {INVxp' $(CHECKS)/kit_eco_unscaled.txt
	grep '^check_kit_eco: rcx_patterns.rules FAILED' $(CHECKS)/kit_eco_unscaled.txt
	grep '^check_kit_eco: lib FAILED' $(CHECKS)/kit_eco_unscaled.txt
	grep -x 'CHECK KIT ECO FAIL' $(CHECKS)/kit_eco_unscaled.txt

# ---------------------------------------------------------------------------
# ECO levels

eco-engine: $(ENGINE_ECO)/6_final.gds $(ENGINE_ECO)/views/lre_engine.lef $(ENGINE_ECO)/views/lre_engine_slow.lib \
  $(ENGINE_ECO)/views/lre_engine_fast.lib $(ENGINE_ECO)/views/lre_engine_typical.lib signoff/lre_engine_eco.except.toml
eco-top: $(TOP_ECO)/6_final.gds

# The frozen layout extracted at the new RC, in a session of its own
$(ENGINE_ECO)/reports/eco_start.spef: $(ENGINE)/6_final.odb flow/stages/eco_start.tcl $(KIT_ECO_FILES) \
    flow/lre_engine/eco.tcl flow/lre_engine_eco/setup.tcl
	$(call openroad_stage,lre_engine_eco,eco_start)

# Three rounds of repair and routing, each on the extraction of the round before;
# the third only swaps cells to LVT
$(ENGINE_ECO)/5_eco_1.odb: $(ENGINE_ECO)/reports/eco_start.spef $(ECO_STAGE) flow/lre_engine/eco.tcl \
    flow/lre_engine_eco/setup.tcl
	$(call openroad_stage,lre_engine_eco,eco,ECO_ROUND=1,_1)

$(ENGINE_ECO)/5_eco_route_1.odb $(ENGINE_ECO)/5_eco_route_1.spef &: $(ENGINE_ECO)/5_eco_1.odb $(ECO_ROUTE)
	ECO_ROUND=1 scripts/eco_route.sh lre_engine_eco

$(ENGINE_ECO)/5_eco_2.odb: $(ENGINE_ECO)/5_eco_route_1.odb $(ECO_STAGE) flow/lre_engine/eco.tcl \
    flow/lre_engine_eco/setup.tcl
	$(call openroad_stage,lre_engine_eco,eco,ECO_ROUND=2,_2)

$(ENGINE_ECO)/5_eco_route_2.odb $(ENGINE_ECO)/5_eco_route_2.spef &: $(ENGINE_ECO)/5_eco_2.odb $(ECO_ROUTE)
	ECO_ROUND=2 scripts/eco_route.sh lre_engine_eco

$(ENGINE_ECO)/5_eco_3.odb: $(ENGINE_ECO)/5_eco_route_2.odb $(ECO_STAGE) flow/lre_engine/eco.tcl \
    flow/lre_engine_eco/setup.tcl
	$(call openroad_stage,lre_engine_eco,eco,ECO_ROUND=3,_3)

$(ENGINE_ECO)/6_final.odb $(ENGINE_ECO)/6_final.def $(ENGINE_ECO)/6_final.v $(ENGINE_ECO)/6_final.spef \
  $(ENGINE_ECO)/reports/eco_changes.txt &: $(ENGINE_ECO)/5_eco_3.odb $(ECO_ROUTE)
	ECO_ROUND=3 scripts/eco_route.sh lre_engine_eco

# Except list of the frozen check, from the ECO's change log
signoff/lre_engine_eco.except.toml: $(ENGINE_ECO)/reports/eco_changes.txt scripts/eco_except.tcl
	tclsh scripts/eco_except.tcl lre_engine_eco

$(ENGINE_ECO)/6_final.gds: $(ENGINE_ECO)/6_final.def scripts/gds.sh
	scripts/gds.sh lre_engine $(ENGINE_ECO) 2>&1 | tee $(ENGINE_ECO)/gds.log

# The engine ECO's abstract and models, for the top's ECO
$(ENGINE_ECO)/views/lre_engine.lef $(ENGINE_ECO)/views/lre_engine_slow.lib &: $(ENGINE_ECO)/6_final.odb flow/stages/views.tcl
	$(call openroad_stage,lre_engine_eco,views,CORNER=ss,_slow)

$(ENGINE_ECO)/views/lre_engine_fast.lib: $(ENGINE_ECO)/6_final.odb flow/stages/views.tcl
	$(call openroad_stage,lre_engine_eco,views,CORNER=ff,_fast)

$(ENGINE_ECO)/views/lre_engine_typical.lib: $(ENGINE_ECO)/6_final.odb flow/stages/views.tcl
	$(call openroad_stage,lre_engine_eco,views,CORNER=tt,_typical)

ENGINE_ECO_VIEWS := $(ENGINE_ECO)/views/lre_engine.lef $(ENGINE_ECO)/views/lre_engine_slow.lib \
  $(ENGINE_ECO)/views/lre_engine_fast.lib $(ENGINE_ECO)/views/lre_engine_typical.lib

$(TOP_ECO)/reports/eco_start.spef: $(TOP)/6_final.odb $(ENGINE_ECO_VIEWS) flow/stages/eco_start.tcl \
    $(KIT_ECO_FILES) flow/lre_array/eco.tcl flow/lre_array_eco/setup.tcl
	$(call openroad_stage,lre_array_eco,eco_start)

# One round at the top
$(TOP_ECO)/5_eco_1.odb: $(TOP_ECO)/reports/eco_start.spef $(ECO_STAGE) flow/lre_array/eco.tcl \
    flow/lre_array_eco/setup.tcl
	$(call openroad_stage,lre_array_eco,eco,ECO_ROUND=1,_1)

$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef \
  $(TOP_ECO)/reports/eco_changes.txt &: $(TOP_ECO)/5_eco_1.odb $(ECO_ROUTE)
	ECO_ROUND=1 scripts/eco_route.sh lre_array_eco

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.def $(ENGINE_ECO)/6_final.gds scripts/gds.sh
	scripts/gds.sh lre_array $(TOP_ECO) $(ENGINE_ECO)/6_final.gds 2>&1 | tee $(TOP_ECO)/gds.log

# ---------------------------------------------------------------------------
# No level may hold a banned cell; each final netlist is read against the list

BANNED_NETLISTS := lre_engine:$(ENGINE)/6_final.v lre_array:$(TOP)/6_final.v \
  lre_engine_eco:$(ENGINE_ECO)/6_final.v lre_array_eco:$(TOP_ECO)/6_final.v

check-banned: $(KIT_ECO)/dont_use.txt scripts/check_banned.tcl
	mkdir -p $(CHECKS)
	tclsh scripts/check_banned.tcl $(KIT_ECO)/dont_use.txt $(BANNED_NETLISTS) 2>&1 | tee $(CHECKS)/check_banned.txt

# The check must fail on a netlist with one banned cell, and on an empty list
check-banned-bad-input: $(KIT_ECO)/dont_use.txt scripts/check_banned.tcl tests/faults/banned_cell.tcl
	mkdir -p $(CHECKS)
	tclsh tests/faults/banned_cell.tcl $(KIT_ECO)/dont_use.txt $(ENGINE)/6_final.v $(CHECKS)/banned_cell.v
	if tclsh scripts/check_banned.tcl $(KIT_ECO)/dont_use.txt lre_engine:$(CHECKS)/banned_cell.v \
	    > $(CHECKS)/banned_cell.txt 2>&1; then \
	  echo "the banned cell check passed a netlist with a banned cell"; exit 1; \
	fi
	grep '^check_banned: lre_engine FAILED: 1 banned' $(CHECKS)/banned_cell.txt
	: > $(CHECKS)/banned_empty.txt
	if tclsh scripts/check_banned.tcl $(CHECKS)/banned_empty.txt lre_engine:$(ENGINE)/6_final.v \
	    > $(CHECKS)/banned_empty_list.txt 2>&1; then \
	  echo "the banned cell check passed an empty list"; exit 1; \
	fi
	grep '^check_banned: list FAILED' $(CHECKS)/banned_empty_list.txt

# Loss-recovery engine array

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD ?= openroad
YOSYS ?= yosys

RTL := $(wildcard rtl/*.sv)
ENGINE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lre_engine.json'))['files']))")
FLOW_LIB := $(wildcard flow/lib/*.tcl)
ENGINE := build/lre_engine
TOP := build/lre_array

# Run an OpenROAD stage of a level, keeping its log beside its database
# (level, stage script, log name, extra environment)
openroad_stage = mkdir -p build/$(1)/reports && \
  $(3) LEVEL=$(1) STAGE=$(2) $(OPENROAD) -no_init -exit flow/stages/run.tcl 2>&1 | tee build/$(1)/$(2)$(4).log

# ---------------------------------------------------------------------------
# Flow: synthesis through global placement, per level

.PHONY: synth-engine place-engine views-engine synth-top place-top
.PHONY: check-floorplan check-floorplan-engine check-floorplan-top

synth-engine: $(ENGINE)/synth.v
place-engine: $(ENGINE)/4_place.odb
ENGINE_VIEWS := $(ENGINE)/views/lre_engine.lef $(ENGINE)/views/lre_engine_slow.lib \
  $(ENGINE)/views/lre_engine_fast.lib $(ENGINE)/views/lre_engine_typical.lib
views-engine: $(ENGINE_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/4_place.odb

# Engine
# Synthesis reads the first part of each level's setup; the rest of the setup
# belongs to later stages, so it is not a prerequisite here
$(ENGINE)/synth.v: $(ENGINE_RTL) flow/lib/kit.tcl flow/lib/synth.tcl flow/lre_engine/synth.tcl
	mkdir -p $(ENGINE)
	$(YOSYS) -c flow/lre_engine/synth.tcl 2>&1 | tee $(ENGINE)/synth.log | sed -n '/^synthesis:\|ERROR/p'

$(ENGINE)/2_floorplan.odb: $(ENGINE)/synth.v constraints/lre_engine.sdc $(FLOW_LIB) flow/stages/floorplan.tcl \
    flow/lre_engine/setup.tcl flow/lre_engine/floorplan.tcl flow/lre_engine/pins.tcl
	$(call openroad_stage,lre_engine,floorplan)

$(ENGINE)/3_pdn.odb: $(ENGINE)/2_floorplan.odb flow/stages/power.tcl flow/lre_engine/power.tcl
	$(call openroad_stage,lre_engine,power)

$(ENGINE)/4_place.odb: $(ENGINE)/3_pdn.odb constraints/lre_engine.sdc flow/stages/place.tcl flow/lre_engine/pins.tcl
	$(call openroad_stage,lre_engine,place)

# The abstract comes with the slow corner's model; each corner has a session of its own
$(ENGINE)/views/lre_engine.lef $(ENGINE)/views/lre_engine_slow.lib &: $(ENGINE)/6_final.odb flow/stages/views.tcl
	$(call openroad_stage,lre_engine,views,CORNER=ss,_slow)

$(ENGINE)/views/lre_engine_fast.lib: $(ENGINE)/6_final.odb flow/stages/views.tcl
	$(call openroad_stage,lre_engine,views,CORNER=ff,_fast)

$(ENGINE)/views/lre_engine_typical.lib: $(ENGINE)/6_final.odb flow/stages/views.tcl
	$(call openroad_stage,lre_engine,views,CORNER=tt,_typical)

# Top, with the engine as a black box in synthesis and by its views in layout
$(TOP)/synth.v: $(RTL) flow/lib/kit.tcl flow/lib/synth.tcl flow/lre_array/synth.tcl
	mkdir -p $(TOP)
	$(YOSYS) -c flow/lre_array/synth.tcl 2>&1 | tee $(TOP)/synth.log | sed -n '/^synthesis:\|ERROR/p'

$(TOP)/2_floorplan.odb: $(TOP)/synth.v constraints/lre_array.sdc $(FLOW_LIB) flow/stages/floorplan.tcl \
    flow/lre_array/setup.tcl flow/lre_array/floorplan.tcl flow/lre_array/pins.tcl $(ENGINE_VIEWS)
	$(call openroad_stage,lre_array,floorplan)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/stages/power.tcl flow/lre_array/power.tcl
	$(call openroad_stage,lre_array,power)

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb constraints/lre_array.sdc flow/stages/place.tcl flow/lre_array/pins.tcl
	$(call openroad_stage,lre_array,place)

# ---------------------------------------------------------------------------
# Flow: clock trees and scan stitching through GDS, the same stages at both levels
# (level, build folder, level's own files)
define backend
$(2)/5_cts.odb: $(2)/4_place.odb flow/stages/cts.tcl flow/lib/stitch.tcl flow/lib/balance.tcl flow/$(1)/clock.tcl \
    $(wildcard flow/$(1)/roots.tcl)
	$$(call openroad_stage,$(1),cts)

$(2)/5_grt.odb: $(2)/5_cts.odb flow/stages/route.tcl $(wildcard flow/$(1)/rebalance.tcl flow/$(1)/roots.tcl flow/$(1)/reroute.tcl)
	$$(call openroad_stage,$(1),route)

$(2)/5_route.odb: $(2)/5_grt.odb flow/stages/droute.tcl
	$$(call openroad_stage,$(1),droute)

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef &: $(2)/5_route.odb flow/stages/final.tcl
	$$(call openroad_stage,$(1),final)

$(2)/6_final.gds: $(2)/6_final.def scripts/gds.sh
	scripts/gds.sh $(1) $(2) $(3) 2>&1 | tee $(2)/gds.log
endef
$(eval $(call backend,lre_engine,$(ENGINE),))
$(eval $(call backend,lre_array,$(TOP),$(ENGINE)/6_final.gds))

.PHONY: gds-engine gds-top
gds-engine: $(ENGINE)/6_final.gds $(ENGINE_VIEWS)
gds-top: $(TOP)/6_final.gds

# Layout pictures of the README from the GDS files as they stand; nothing is rebuilt
.PHONY: pictures
pictures:
	test -s $(ENGINE)/6_final.gds && test -s $(TOP)/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd def=$(ENGINE)/6_final.gds -rd lefs= \
	  -rd layers=19,20,30,40,50,60 -rd out=doc/images/lre_engine_final.png
	klayout -zz -r scripts/layout_picture.py -rd def=$(TOP)/6_final.gds -rd lefs= \
	  -rd layers=50,60,70 -rd out=doc/images/lre_array_final.png

# Placement map of a database, with the global router's congestion where given:
# make layout-map ODB=build/lre_array/5_grt.odb CONGESTION=build/lre_array/reports/5_grt_congestion.rpt OUT=map.png
.PHONY: layout-map
layout-map:
	test -n "$(ODB)" && test -n "$(OUT)"
	ODB=$(ODB) OUT=$(OUT).txt $(OPENROAD) -no_init -exit scripts/layout_map.tcl
	klayout -zz -r scripts/layout_map.py -rd dump=$(OUT).txt -rd out=$(OUT) $(if $(CONGESTION),-rd congestion=$(CONGESTION))

# Floorplan and scan targets of the placed levels
check-floorplan: check-floorplan-engine check-floorplan-top

check-floorplan-engine: $(ENGINE)/4_place.odb scripts/check_floorplan.tcl
	LEVEL=lre_engine $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(ENGINE)/reports/check_floorplan.txt

check-floorplan-top: $(TOP)/4_place.odb scripts/check_floorplan.tcl
	LEVEL=lre_array $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/reports/check_floorplan.txt

# ---------------------------------------------------------------------------
# Other targets

ENGINE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lre_engine.json'))['files']))")
SIM_MODELS := rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv tests/models/ICGx2_ASAP7_75t_R.sv

.PHONY: test-engine test-timebase model ci

# Engine-level directed test of recovery ageing
build/tests/engine_obj/Vlre_engine_recovery_tb: $(RTL) $(SIM_MODELS) tests/engine/lre_engine_recovery_tb.sv designs/lre_engine.json
	mkdir -p build/tests
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module lre_engine_recovery_tb \
	  -Mdir build/tests/engine_obj $(ENGINE_FILES) $(SIM_MODELS) tests/engine/lre_engine_recovery_tb.sv \
	  > build/tests/engine_build.log 2>&1 || (tail -20 build/tests/engine_build.log; exit 1)

test-engine: build/tests/engine_obj/Vlre_engine_recovery_tb
	build/tests/engine_obj/Vlre_engine_recovery_tb | tee build/tests/engine_recovery.log
	grep -q '^TEST PASS' build/tests/engine_recovery.log
	! grep -q 'FAIL' build/tests/engine_recovery.log

# Engine bench runs on the sent port's waits, the timer under a command stream, a reset
# of one cycle in mid-traffic, commands under unbroken streams of ACK frames, the RTT sample of
# frames whose largest is not ack-eliciting, and commands right behind a SEND that holds a first step
LONG_TIME_FILES := model/lre_ref_model.sv tb/lre_array_bench_pkg.sv tests/coverage/lre_engine_long_time_tb.sv
ENGINE_PORT_RUNS := probe_wait command_stream short_reset own_frames other_frames port_stress rtt_sample behind_send

build/tests/long_time_obj/Vlre_engine_long_time_tb: $(RTL) $(SIM_MODELS) $(LONG_TIME_FILES) designs/lre_engine.json
	mkdir -p build/tests
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --timescale 1ns/1ps \
	  --top-module lre_engine_long_time_tb -Mdir build/tests/long_time_obj $(ENGINE_FILES) $(SIM_MODELS) \
	  $(LONG_TIME_FILES) > build/tests/long_time_build.log 2>&1 || (tail -20 build/tests/long_time_build.log; exit 1)

.PHONY: test-engine-ports
test-engine-ports: build/tests/long_time_obj/Vlre_engine_long_time_tb
	status=0; \
	for run in $(ENGINE_PORT_RUNS); do \
	  build/tests/long_time_obj/Vlre_engine_long_time_tb +test=$$run +period_ns=1.2047 | tee build/tests/engine_$$run.log; \
	  tail -n 5 build/tests/engine_$$run.log | grep -q '^BENCH PASS$$' || status=1; \
	done; \
	exit $$status

# Engine bench runs of the context bound and the walk cycles of a range under other work;
# they fail on this RTL and stand in signoff/pending
CONTEXT_BOUND_RUNS := context_bound walk_cost

.PHONY: test-context-bound
test-context-bound: build/tests/long_time_obj/Vlre_engine_long_time_tb
	status=0; \
	for run in $(CONTEXT_BOUND_RUNS); do \
	  build/tests/long_time_obj/Vlre_engine_long_time_tb +test=$$run +period_ns=1.2047 | tee build/tests/engine_$$run.log; \
	  tail -n 5 build/tests/engine_$$run.log | grep -q '^BENCH PASS$$' || status=1; \
	done; \
	exit $$status

# Timebase alone past 2^23 ticks, every engine's copy of now against the register's
TIMEBASE_FILES := rtl/lre_sync.sv rtl/lre_clock_gate.sv rtl/lre_timebase.sv tests/models/ICGx2_ASAP7_75t_R.sv \
  tests/timebase/lre_timebase_tb.sv

build/tests/timebase_obj/Vlre_timebase_tb: $(TIMEBASE_FILES)
	mkdir -p build/tests
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O2 --top-module lre_timebase_tb \
	  -Mdir build/tests/timebase_obj $(TIMEBASE_FILES) > build/tests/timebase_build.log 2>&1 \
	  || (tail -20 build/tests/timebase_build.log; exit 1)

test-timebase: build/tests/timebase_obj/Vlre_timebase_tb
	build/tests/timebase_obj/Vlre_timebase_tb | tee build/tests/timebase.log
	grep -q '^TEST PASS' build/tests/timebase.log
	! grep -q 'FAIL' build/tests/timebase.log

# Bump feed points of the top's sign-off, from its power grid
.PHONY: bump-sources
bump-sources: $(TOP)/3_pdn.odb scripts/bump_sources.tcl
	$(OPENROAD) -no_init -exit scripts/bump_sources.tcl

# Cell count of each unit at both levels, from a synthesis that keeps the hierarchy
.PHONY: unit-sizes
unit-sizes:
	mkdir -p build/lre_engine build/lre_array
	LEVEL=lre_engine $(YOSYS) -c scripts/unit_sizes.tcl > build/lre_engine/unit_sizes.log 2>&1
	LEVEL=lre_array $(YOSYS) -c scripts/unit_sizes.tcl > build/lre_array/unit_sizes.log 2>&1
	python3 scripts/unit_sizes.py build/lre_engine/unit_sizes/lre_engine.json lre_engine
	python3 scripts/unit_sizes.py build/lre_array/unit_sizes/lre_array.json lre_array

# Murphi models, outside CI
model:
	$(MAKE) -C model

# Checks that CI runs on every landing
ci:
	scripts/ci.sh

# Both levels to GDS, the signoff command on each, and the own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# The floorplan check must fail on a damaged placement
.PHONY: check-floorplan-bad-input
check-floorplan-bad-input: $(ENGINE)/4_place.odb scripts/check_floorplan.tcl tests/faults/turn_bank.tcl
	$(OPENROAD) -no_init -exit tests/faults/turn_bank.tcl
	if LEVEL=lre_engine PLACED_DB=$(ENGINE)/bad_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(ENGINE)/reports/check_floorplan_bad.txt 2>&1; then \
	  echo "floorplan check passed a damaged placement"; exit 1; \
	fi
	grep 'FAILED' $(ENGINE)/reports/check_floorplan_bad.txt

# Bench run of one-packet ranges of one connection, also among the regular runs
TOP_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

build/tests/bench_obj/Vlre_array_tb: $(RTL) $(SIM_MODELS) $(wildcard tb/*.sv) model/lre_ref_model.sv design.json
	mkdir -p build/tests
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module lre_array_tb \
	  -Mdir build/tests/bench_obj $(TOP_FILES) $(SIM_MODELS) > build/tests/bench_build.log 2>&1 \
	  || (tail -20 build/tests/bench_build.log; exit 1)

.PHONY: test-one-cycle-range
test-one-cycle-range: build/tests/bench_obj/Vlre_array_tb
	build/tests/bench_obj/Vlre_array_tb +test=one_cycle_range +period_ns=1.2047 | tee build/tests/one_cycle_range.log
	tail -n 5 build/tests/one_cycle_range.log | grep -q '^BENCH PASS$$'

# Own checks and simulations, one file each
-include $(wildcard mk/*.mk)

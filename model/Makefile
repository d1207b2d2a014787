# Murphi models of the engine

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD_DIR ?= $(MODEL_DIR)/../build/model
THREADS := 4
TIME_LIMIT := 300

RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off
CC := cc
CFLAGS := -O2 -mcx16 -std=c11

VERIFIERS := lre_messages lre_pipeline lre_pipeline_two

.PHONY: model all clean
.DELETE_ON_ERROR:

all: model

model: $(VERIFIERS:%=$(BUILD_DIR)/%.result)
	@echo "model: every model passed"

# Derive the two-connection size of the pipeline model. Its frames have one step
# each, so it drops the cover of a later step in S2 beside a commit.
$(BUILD_DIR)/lre_pipeline_two.m: $(MODEL_DIR)/lre_pipeline.m | $(BUILD_DIR)
	@echo "model: deriving $@"
	sed -e 's/^  CONNECTIONS: 1;$$/  CONNECTIONS: 2;/' \
	    -e 's/^  NUMBERS: 3;$$/  NUMBERS: 2;/' \
	    -e 's/^  REOPENS: 1;$$/  REOPENS: 0;/' \
	    -e '/cover "lane setup takes a commit of its connection"/d' $< > $@
	grep -q '^  CONNECTIONS: 2;$$' $@
	grep -q '^  NUMBERS: 2;$$' $@
	grep -q '^  REOPENS: 0;$$' $@
	! grep -q 'lane setup takes a commit' $@

# The one-connection size has no first step of another connection, so it drops the
# covers of the flight-map read port and of commands that meet such a step
$(BUILD_DIR)/lre_pipeline.m: $(MODEL_DIR)/lre_pipeline.m | $(BUILD_DIR)
	sed -e '/cover "sent-port command loses the flight-map read port/d' \
	    -e '/cover "first step gives the flight-map read port/d' \
	    -e '/cover "sent-port command waits a cycle for a first step/d' \
	    -e '/cover "SEND /d' \
	    -e '/cover "OPEN in the /d' \
	    -e '/cover "first step goes beside a RETIRE/d' $< > $@
	! grep -q 'flight-map read port to a' $@
	! grep -q 'waits a cycle for a first step' $@
	! grep -q 'cover "SEND \|cover "OPEN in the \|beside a RETIRE' $@

$(BUILD_DIR)/lre_messages.m: $(MODEL_DIR)/lre_messages.m | $(BUILD_DIR)
	cp $< $@

# Generate and compile each verifier
$(VERIFIERS:%=$(BUILD_DIR)/%.c): $(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(VERIFIERS:%=$(BUILD_DIR)/%): $(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	@echo "model: compiling $@"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a verifier; an error, a time-out or a missing verdict fails
$(VERIFIERS:%=$(BUILD_DIR)/%.result): $(BUILD_DIR)/%.result: $(BUILD_DIR)/%
	@echo "model: checking $* (at most $(TIME_LIMIT) s, $(THREADS) threads)"
	@start=$$(date +%s); \
	status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $* timed out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -A2 'error trace for\|not hit' $(BUILD_DIR)/$*.log | head -20; \
	  echo "model: $* failed, see $(BUILD_DIR)/$*.log"; exit 1; \
	fi; \
	grep -q 'No error found\.' $(BUILD_DIR)/$*.log || { echo "model: $* gave no verdict"; exit 1; }; \
	states=$$(grep -A2 '^State Space Explored:' $(BUILD_DIR)/$*.log | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	[ -n "$$states" ] || { echo "model: $* reported no state count"; exit 1; }; \
	echo "$*: $$states, wall $$seconds s" | tee $@

$(BUILD_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD_DIR)

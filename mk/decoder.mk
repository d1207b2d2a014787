# Decoder against its RTL before the field decode moved into the splitter

.PHONY: test-decoder-equivalence check-decoder-equivalence-bad-input

# Commit whose decoder is the reference, and the modules renamed in its copy
DECODER_REFERENCE := 56f54a2
DECODER_MODULES := lre_ack_decoder lre_field_splitter lre_field_classifier lre_range_builder
DECODER_WORK := build/tests/decoder
DECODER_SEEDS ?= 1 2 3 4 5 6 7 8
DECODER_CYCLES ?= 1000000
DECODER_SHARED := rtl/lre_pkg.sv rtl/lre_clock_gate.sv tests/models/ICGx2_ASAP7_75t_R.sv
DECODER_BENCH := model/lre_ref_model.sv tb/lre_array_bench_pkg.sv tests/decoder/lre_decoder_equivalence_tb.sv
DECODER_RENAME := sed -E 's/\<lre_(ack_decoder|field_splitter|field_classifier|range_builder)\>/reference_\1/g'

# Take the reference modules from the repository's history under new names
$(DECODER_WORK)/reference.sv: mk/decoder.mk
	mkdir -p $(DECODER_WORK)
	rm -f $@.part
	for module in $(DECODER_MODULES); do \
	  git show $(DECODER_REFERENCE):rtl/$$module.sv | $(DECODER_RENAME) >> $@.part || exit 1; \
	done
	mv $@.part $@

# Build the bench around a decoder source folder (folder, object folder)
decoder_bench = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module lre_decoder_equivalence_tb \
  -Mdir $(2) $(DECODER_SHARED) $(addprefix $(1)/,$(addsuffix .sv,$(DECODER_MODULES))) $(DECODER_WORK)/reference.sv \
  $(DECODER_BENCH) > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# Run every seed and stop at the first that fails (object folder)
decoder_runs = status=0; \
  for seed in $(DECODER_SEEDS); do \
    $(1)/Vlre_decoder_equivalence_tb +seed=$$seed +cycles=$(DECODER_CYCLES) | tee $(1)_$$seed.txt; \
    grep -qx 'TEST PASS' $(1)_$$seed.txt || { status=1; break; }; \
  done; \
  test $$status -eq 0

$(DECODER_WORK)/obj/Vlre_decoder_equivalence_tb: $(DECODER_WORK)/reference.sv $(DECODER_SHARED) $(DECODER_BENCH) \
    $(addprefix rtl/,$(addsuffix .sv,$(DECODER_MODULES)))
	$(call decoder_bench,rtl,$(DECODER_WORK)/obj)

test-decoder-equivalence: $(DECODER_WORK)/obj/Vlre_decoder_equivalence_tb
	$(call decoder_runs,$(DECODER_WORK)/obj)

# The comparison must fail on a classifier that counts one pair field too few
check-decoder-equivalence-bad-input: $(DECODER_WORK)/reference.sv tests/faults/decoder_pair_count.patch
	rm -rf $(DECODER_WORK)/bad
	mkdir -p $(DECODER_WORK)/bad
	cp $(addprefix rtl/,$(addsuffix .sv,$(DECODER_MODULES))) $(DECODER_WORK)/bad/
	patch -d $(DECODER_WORK)/bad -p2 < tests/faults/decoder_pair_count.patch
	$(call decoder_bench,$(DECODER_WORK)/bad,$(DECODER_WORK)/bad_obj)
	if ( $(call decoder_runs,$(DECODER_WORK)/bad_obj) ) > $(DECODER_WORK)/bad.txt 2>&1; then \
	  echo "the decoder comparison passed a planted fault"; exit 1; \
	fi
	grep -m 3 '^FAIL cycle' $(DECODER_WORK)/bad.txt
	grep '^TEST FAIL' $(DECODER_WORK)/bad.txt

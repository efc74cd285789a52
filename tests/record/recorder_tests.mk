# SDRAM model and recorder tests: make test-sdram-model, make test-recorder
RECORD_BUILD    ?= build/record
RECORD_FLAGS     = --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2
RECORDER_LIST   ?= flow/recorder.f
RECORDER_RTL     = $(shell cat $(RECORDER_LIST) 2>/dev/null)
RECORDER_MODELS  = sim/primitives/ODDRX1F.v sim/primitives/LUT4.v
RECORDER_SEED   ?= 1

.PHONY: test-sdram-model test-recorder

$(RECORD_BUILD)/model/simulation: tests/record/sdram_model.sv tests/record/tb_sdram_model.sv
	mkdir -p $(RECORD_BUILD)/model
	verilator $(RECORD_FLAGS) --Mdir $(RECORD_BUILD)/model -o simulation --top-module tb_sdram_model \
	  $^ > $(RECORD_BUILD)/model/build.txt 2>&1 || (cat $(RECORD_BUILD)/model/build.txt; exit 1)

# A missing recorder list leaves the build without its RTL, so it fails here
# rather than skipping the suite.
$(RECORD_BUILD)/recorder/simulation: tests/record/sdram_model.sv tests/record/tb_recorder.sv \
                                     $(RECORDER_LIST) $(RECORDER_RTL)
	mkdir -p $(RECORD_BUILD)/recorder
	verilator $(RECORD_FLAGS) -Irtl/lib -Irtl/record --Mdir $(RECORD_BUILD)/recorder -o simulation \
	  --top-module tb_recorder $(RECORDER_RTL) $(RECORDER_MODELS) tests/record/sdram_model.sv \
	  tests/record/tb_recorder.sv > $(RECORD_BUILD)/recorder/build.txt 2>&1 \
	  || (cat $(RECORD_BUILD)/recorder/build.txt; exit 1)

# Both suites count the testbench's own PASS and FAIL lines. A build that
# fails, a run that stops early or a log without the summary line is a failure.
define record_suite
	@mkdir -p $(RECORD_BUILD); passed=0; failed=0; \
	if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RECORD_BUILD)/$(1)/simulation \
	    > $(RECORD_BUILD)/$(1).make.txt 2>&1; then \
	  echo "FAIL $(1) build: $$(grep -m1 -E 'Error|No rule' $(RECORD_BUILD)/$(1).make.txt)"; \
	  failed=1; \
	else \
	  log=$(RECORD_BUILD)/$(1)/run.txt; \
	  timeout $(2) $(RECORD_BUILD)/$(1)/simulation +verilator+rand+reset+2 \
	    +verilator+seed+$(RECORDER_SEED) > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  passed=$$(grep -c '^PASS ' $$log); failed=$$(grep -c '^FAIL ' $$log); \
	  if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then failed=1; echo "FAIL $(1) exited with $$status"; fi; \
	  if ! grep -q '^[0-9]* passed, [0-9]* failed' $$log; then \
	    failed=$$((failed+1)); echo "FAIL $(1) gave no summary"; fi; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

test-sdram-model:
	$(call record_suite,model,300)

test-recorder:
	$(call record_suite,recorder,1800)

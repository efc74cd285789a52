# Feedback processor build and test entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
export TMPDIR ?= /tmp

-include model/model.mk
-include sim/primitives/primitives.mk
-include tests/lib/lib.mk
-include tests/timing/timing.mk
-include tests/datapath/datapath.mk
-include tests/eth/eth.mk
-include tests/regs/regs.mk
-include tests/coeff/coeff.mk
-include tests/model/model_tests.mk
-include tests/top/top.mk
-include flow/flow.mk
-include formal/murphi/model.mk
-include formal/sdram/sdram.mk
-include tests/mutants/mutants.mk
-include tests/dac/dac.mk
-include model/beam/beam.mk
-include rtl/record/record.mk
-include tests/record/record.mk
-include rtl/record/recorder.mk
-include tests/record/recorder_tests.mk
# after tests/top/top.mk and flow/flow.mk, whose lists it uses
-include tests/campaign/campaign.mk

FRAGMENTS := model/model.mk sim/primitives/primitives.mk tests/lib/lib.mk \
	tests/timing/timing.mk tests/datapath/datapath.mk tests/eth/eth.mk tests/regs/regs.mk tests/coeff/coeff.mk \
	tests/model/model_tests.mk tests/top/top.mk flow/flow.mk \
	formal/murphi/model.mk formal/sdram/sdram.mk tests/mutants/mutants.mk tests/dac/dac.mk model/beam/beam.mk \
	rtl/record/record.mk tests/record/record.mk rtl/record/recorder.mk tests/record/recorder_tests.mk tests/campaign/campaign.mk

.PHONY: help fragments ci test release implementation check-ebr-reset check-ebr-reset-cases \
        check-constraints-table

help:
	@echo "make ci        lint, unit tests, top-level cases, synthesis, packing, checks (CI)"
	@echo "make release   full-size runs: place and route on four seeds, model check, long cases"

# every fragment must exist, so a missing one fails instead of skipping its tests
fragments:
	@missing=0; for f in $(FRAGMENTS); do \
	  if [ ! -f $$f ]; then echo "missing make fragment $$f"; missing=1; fi; done; \
	  exit $$missing

# netlist check: no EBR address, enable or write input behind an asynchronously reset flop
CHECK_DIR := $(BUILD)/check

# The copies are kept through synthesis, so their attribute is dropped here to
# let flatten take them apart. The checker refuses a netlist that is not flat.
$(CHECK_DIR)/flat.json: $(SYNTH_JSON)
	mkdir -p $(CHECK_DIR)
	yosys -q -p "read_json $(SYNTH_JSON); hierarchy -top lfb_top; \
	  setattr -mod -unset keep_hierarchy; flatten; write_json $@"

check-ebr-reset: $(CHECK_DIR)/flat.json
	python3 tools/check_ebr_reset.py $< lfb_top

check-ebr-reset-cases:
	@mkdir -p $(CHECK_DIR); status=0; \
	for case in good bad; do \
	  yosys -q -p "read_slang tests/cases/ebr_reset/$$case.sv; synth_ecp5 -top ebr_reset_case; \
	    setattr -mod -unset keep_hierarchy; flatten; \
	    write_json $(CHECK_DIR)/ebr_$$case.json"; \
	  if python3 tools/check_ebr_reset.py $(CHECK_DIR)/ebr_$$case.json ebr_reset_case \
	       > $(CHECK_DIR)/ebr_$$case.txt; then result=accepted; \
	    elif grep -q 'reach an asynchronously reset flop' $(CHECK_DIR)/ebr_$$case.txt; then result=rejected; \
	    else result=broken; cat $(CHECK_DIR)/ebr_$$case.txt; fi; \
	  if { [ $$case = good ] && [ $$result = accepted ]; } || { [ $$case = bad ] && [ $$result = rejected ]; }; \
	    then echo "PASS $$case case $$result"; else echo "FAIL $$case case $$result"; status=1; fi; \
	done; exit $$status

# constraint check against the pin table alone, without a netlist
check-constraints-table:
	python3 tools/check_constraints.py --ports-from-table --lpf constraints/lfb.lpf

# synthesis, packing and the netlist checks, in order in one make
implementation:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory pack
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-ebr-reset

CI_SUITES := lint test-model test-primitives test-lib test-timing test-datapath test-dac test-eth test-regs test-coeff test-beam \
	lint-record test-record lint-recorder test-sdram-model test-recorder formal-sdram test-top campaign-short check-constraints-cases check-bands-cases check-pnr-log-cases check-ebr-reset-cases implementation mutants

test: fragments
	python3 tools/run_suites.py --jobs 6 $(filter-out implementation mutants,$(CI_SUITES))

ci: fragments
	python3 tools/run_suites.py --jobs 8 $(CI_SUITES)

release: ci
	python3 tools/run_suites.py --jobs 2 pnr-seeds model test-top-long beam campaign

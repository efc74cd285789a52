# Feedback processor build and test entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
export TMPDIR ?= /tmp

# Builds a Verilator model that was generated with --cc --exe --main: a file
# that holds a function of more than 20,000 lines (the testbenches' case
# interpreters, all tasks inlined into one coroutine) is compiled without
# optimization and the rest with -O2, see tools/slow_classes.py.
# $(1) object directory, $(2) model prefix, $(3) compile jobs
VERILATED_MAKE = python3 tools/slow_classes.py $(1)/$(2)_classes.mk && \
	$(MAKE) --no-print-directory -C $(1) -f $(2).mk -j $(3) OPT_FAST=-O2 $(2)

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
        check-gearbox-controls check-gearbox-controls-cases check-constraints-table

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

# netlist check: every gearbox and divider RST from flip-flops through at most one LUT, every edge clock STOP through two
check-gearbox-controls: $(CHECK_DIR)/flat.json
	python3 tools/check_gearbox_controls.py $< lfb_top

# The DAC end is synthesized with the clocks alone, because its edge_stop and
# gearbox_reset drive the ECLKSYNCB and the replica CLKDIVF in lfb_clocks. It
# must be accepted like the good case.
GEARBOX_CASES := tests/cases/gearbox_controls

check-gearbox-controls-cases:
	@mkdir -p $(CHECK_DIR); status=0; \
	for case in good bad stop_three_levels dac_end; do \
	  if [ $$case = dac_end ]; then top=gearbox_dac_end; sources="-v flow/cells_slice.v -f flow/files.f"; \
	  else top=gearbox_controls_case; sources=""; fi; \
	  if [ $$case = bad ]; then expect='not driven by flip-flops'; \
	  elif [ $$case = stop_three_levels ]; then expect='whose inputs are not all flip-flops'; \
	  else expect=''; fi; \
	  json=$(CHECK_DIR)/gearbox_$$case.json; report=$(CHECK_DIR)/gearbox_$$case.txt; rm -f $$json; \
	  yosys -q -l $(CHECK_DIR)/gearbox_$$case.log -p "read_slang --keep-hierarchy --empty-blackboxes \
	    -v $(YOSYS_DATDIR)/ecp5/cells_bb.v $$sources $(GEARBOX_CASES)/$$case.sv --top $$top; \
	    synth_ecp5 -top $$top -nowidelut; setattr -mod -unset keep_hierarchy; flatten; write_json $$json" \
	    > /dev/null 2>&1; \
	  if python3 tools/check_gearbox_controls.py $$json $$top > $$report; then result=accepted; \
	  elif [ -n "$$expect" ] && grep -qF "$$expect" $$report; then result=rejected; \
	  else result=broken; fi; \
	  if { [ -n "$$expect" ] && [ $$result = rejected ]; } || { [ -z "$$expect" ] && [ $$result = accepted ]; }; \
	    then echo "PASS $$case case $$result"; else echo "FAIL $$case case $$result"; cat $$report; status=1; fi; \
	done; exit $$status

# run_suites must stop every process of a suite that runs over its time-out:
# the hanging suite leaves a child of its own, which must be gone afterwards
check-run-suites-cases:
	@mkdir -p $(CHECK_DIR)/run_suites; out=$(abspath $(CHECK_DIR)/run_suites); rm -f $$out/child.pid; status=0; \
	if RUN_SUITES_PROBE=$$out timeout 60 python3 tools/run_suites.py --timeout 5 --logs $$out \
	     --directory tests/cases/run_suites hang > $$out/hang.txt 2>&1; \
	  then echo "FAIL hang case (a suite over its time-out passed)"; status=1; \
	  elif ! grep -qs 'hang timed out after 5 s' $$out/hang.log; then echo "FAIL hang case (no time-out line: run_suites hung past 60 s or stopped)"; status=1; \
	  elif [ ! -s $$out/child.pid ]; then echo "FAIL hang case (the suite's child never started)"; status=1; \
	  elif kill -0 $$(cat $$out/child.pid) 2>/dev/null; then \
	    echo "FAIL hang case (process $$(cat $$out/child.pid) of the suite still running)"; status=1; \
	  else echo "PASS hang case (timed out, no process left)"; fi; \
	if [ -s $$out/child.pid ]; then kill $$(cat $$out/child.pid) 2>/dev/null || true; fi; \
	if python3 tools/run_suites.py --timeout 60 --logs $$out --directory tests/cases/run_suites quick \
	     > $$out/quick.txt 2>&1 && grep -q '^1 passed, 0 failed' $$out/quick.txt; \
	  then echo "PASS quick case"; else echo "FAIL quick case"; cat $$out/quick.txt; status=1; fi; \
	exit $$status

# constraint check against the pin table alone, without a netlist
check-constraints-table:
	python3 tools/check_constraints.py --ports-from-table --lpf constraints/lfb.lpf

# synthesis, packing and the netlist checks, in order in one make
implementation:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory pack
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-ebr-reset
	$(MAKE) --no-print-directory check-gearbox-controls

CI_SUITES := lint test-model test-primitives test-lib test-timing test-datapath test-dac test-eth test-regs test-coeff test-beam \
	lint-record test-record lint-recorder test-sdram-model test-recorder formal-sdram test-top campaign-short check-constraints-cases check-bands-cases check-edge-restart-cases check-crossings-cases check-pnr-log-cases check-ebr-reset-cases check-gearbox-controls-cases check-run-suites-cases implementation mutants

test: fragments
	python3 tools/run_suites.py --jobs 6 $(filter-out implementation mutants,$(CI_SUITES))

ci: fragments
	python3 tools/run_suites.py --jobs 8 $(CI_SUITES)

release: ci
	python3 tools/run_suites.py --jobs 2 pnr-seeds model test-top-long beam campaign

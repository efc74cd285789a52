# Feedback processor build and test entry points
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
export TMPDIR ?= /tmp

-include model/model.mk
-include sim/primitives/primitives.mk
-include tests/lib/lib.mk
-include tests/timing/timing.mk
-include tests/datapath/datapath.mk
-include tests/eth/eth.mk
-include tests/model/model_tests.mk
-include tests/top/top.mk
-include flow/flow.mk
-include formal/murphi/model.mk
-include tests/mutants/mutants.mk

FRAGMENTS := model/model.mk sim/primitives/primitives.mk tests/lib/lib.mk \
	tests/timing/timing.mk tests/datapath/datapath.mk tests/eth/eth.mk \
	tests/model/model_tests.mk tests/top/top.mk flow/flow.mk \
	formal/murphi/model.mk tests/mutants/mutants.mk

.PHONY: help fragments ci test release

help:
	@echo "make ci        lint, unit tests, top-level cases, synthesis, packing, checks (CI)"
	@echo "make release   full-size runs: place and route on four seeds, model check, long cases"

# every fragment must exist, so a missing one fails instead of skipping its tests
fragments:
	@missing=0; for f in $(FRAGMENTS); do \
	  if [ ! -f $$f ]; then echo "missing make fragment $$f"; missing=1; fi; done; \
	  exit $$missing

test: fragments lint test-model test-primitives test-lib test-timing test-datapath test-eth test-top

ci: test synth pack check-constraints check-ebr-reset mutants
	@echo "ci: all stages passed"

release: ci pnr-seeds model test-top-long

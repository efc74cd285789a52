# Post-mortem buffer tests: make test-record
RECORD_BUILD ?= build/record
RECORD_LIST  ?= flow/record.f
RECORD_SEED  ?= 1
RECORD_LIB    = $(shell grep '^rtl/lib/' flow/files.f)
RECORD_RTL    = $(RECORD_LIB) $(filter-out $(RECORD_LIB),$(shell cat $(RECORD_LIST) 2>/dev/null))

.PHONY: test-record

# The file list is a prerequisite, so a missing list fails the build instead
# of leaving an old simulation in place.
$(RECORD_BUILD)/simulation: tests/record/tb_post_mortem.sv $(RECORD_LIST) $(RECORD_RTL) tests/record/record.mk
	mkdir -p $(RECORD_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 -Irtl/lib -Itests/lib \
	  --Mdir $(RECORD_BUILD) -o simulation --top-module tb_post_mortem \
	  $(RECORD_RTL) tests/record/tb_post_mortem.sv > $(RECORD_BUILD)/build.txt 2>&1 \
	  || (cat $(RECORD_BUILD)/build.txt; exit 1)

# The flip-flops start from random values, so the power-on clear is seen to act.
test-record:
	@passed=0; failed=0; mkdir -p $(RECORD_BUILD); \
	if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RECORD_BUILD)/simulation \
	    > $(RECORD_BUILD)/make.txt 2>&1; then \
	  echo "FAIL post_mortem build: $$(grep -m1 -E 'Error|No rule' $(RECORD_BUILD)/make.txt)"; \
	  failed=1; \
	else \
	  log=$(RECORD_BUILD)/run.txt; \
	  timeout 900 $(RECORD_BUILD)/simulation +verilator+rand+reset+2 +verilator+seed+$(RECORD_SEED) \
	    > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  passed=$$(grep -c '^PASS ' $$log); failed=$$(grep -c '^FAIL ' $$log); \
	  if [ $$status -ne 0 ]; then failed=$$((failed+1)); echo "FAIL post_mortem exited with $$status"; fi; \
	  if ! grep -q '^[0-9]* passed, [0-9]* failed' $$log; then \
	    failed=$$((failed+1)); echo "FAIL post_mortem gave no summary"; fi; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

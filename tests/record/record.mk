# Post-mortem buffer tests: make test-record
PM_TEST_BUILD ?= build/post_mortem_test
PM_TEST_LIST  ?= flow/record.f
PM_TEST_SEED  ?= 1
PM_TEST_LIB    = $(shell grep '^rtl/lib/' flow/files.f)
PM_TEST_RTL    = $(PM_TEST_LIB) $(filter-out $(PM_TEST_LIB),$(shell cat $(PM_TEST_LIST) 2>/dev/null))

.PHONY: test-record

# The file list is a prerequisite, so a missing list fails the build instead
# of leaving an old simulation in place.
$(PM_TEST_BUILD)/simulation: tests/record/tb_post_mortem.sv $(PM_TEST_LIST) $(PM_TEST_RTL) tests/record/record.mk
	mkdir -p $(PM_TEST_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 -Irtl/lib -Itests/lib \
	  --Mdir $(PM_TEST_BUILD) -o simulation --top-module tb_post_mortem \
	  $(PM_TEST_RTL) tests/record/tb_post_mortem.sv > $(PM_TEST_BUILD)/build.txt 2>&1 \
	  || (cat $(PM_TEST_BUILD)/build.txt; exit 1)

# The flip-flops start from random values, so the power-on clear is seen to act.
test-record:
	@passed=0; failed=0; mkdir -p $(PM_TEST_BUILD); \
	if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PM_TEST_BUILD)/simulation \
	    > $(PM_TEST_BUILD)/make.txt 2>&1; then \
	  echo "FAIL post_mortem build: $$(grep -m1 -E 'Error|No rule' $(PM_TEST_BUILD)/make.txt)"; \
	  failed=1; \
	else \
	  log=$(PM_TEST_BUILD)/run.txt; \
	  timeout 900 $(PM_TEST_BUILD)/simulation +verilator+rand+reset+2 +verilator+seed+$(PM_TEST_SEED) \
	    > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  passed=$$(grep -c '^PASS ' $$log); failed=$$(grep -c '^FAIL ' $$log); \
	  if [ $$status -ne 0 ]; then failed=$$((failed+1)); echo "FAIL post_mortem exited with $$status"; fi; \
	  if ! grep -q '^[0-9]* passed, [0-9]* failed' $$log; then \
	    failed=$$((failed+1)); echo "FAIL post_mortem gave no summary"; fi; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Coefficient bank tests: make test-coeff
COEFF_BUILD    ?= build/coeff
COEFF_BANK_RTL ?= rtl/lib/lfb_coeff_bank.sv
COEFF_RTL       = $(shell grep '^rtl/lib/' flow/files.f | grep -v lfb_coeff_bank) $(COEFF_BANK_RTL)
COEFF_UNITS    ?= 0 1 2 3
COEFF_SEED     ?= 1

.PHONY: test-coeff

# One build per unit layout (front end, filter bank, equalizer, synthesizer).
# The rule is a static pattern, so a missing bank source fails the build
# instead of leaving an old simulation in place.
COEFF_SIMULATIONS = $(foreach u,$(COEFF_UNITS),$(COEFF_BUILD)/unit$(u)/simulation)

$(COEFF_SIMULATIONS): $(COEFF_BUILD)/unit%/simulation: tests/coeff/tb_coeff_bank.sv $(COEFF_BANK_RTL) tests/coeff/coeff.mk
	mkdir -p $(COEFF_BUILD)/unit$*
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 -Irtl/lib \
	  --Mdir $(COEFF_BUILD)/unit$* -o simulation --top-module tb_coeff_bank -GUNIT=$* \
	  $(COEFF_RTL) tests/coeff/tb_coeff_bank.sv > $(COEFF_BUILD)/unit$*/build.txt 2>&1 \
	  || (cat $(COEFF_BUILD)/unit$*/build.txt; exit 1)

# The flip-flops start from random values, so the power-on clear is seen to act.
test-coeff:
	@passed=0; failed=0; \
	for u in $(COEFF_UNITS); do \
	  mkdir -p $(COEFF_BUILD); \
	  if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COEFF_BUILD)/unit$$u/simulation \
	      > $(COEFF_BUILD)/unit$$u.make.txt 2>&1; then \
	    echo "FAIL unit $$u build: $$(grep -m1 -E 'Error|No rule' $(COEFF_BUILD)/unit$$u.make.txt)"; \
	    failed=$$((failed+1)); continue; fi; \
	  log=$(COEFF_BUILD)/unit$$u/run.txt; \
	  timeout 600 $(COEFF_BUILD)/unit$$u/simulation +verilator+rand+reset+2 +verilator+seed+$(COEFF_SEED) \
	    +seed=$(COEFF_SEED) > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  p=$$(grep -c '^PASS ' $$log); f=$$(grep -c '^FAIL ' $$log); \
	  if [ $$status -ne 0 ] && [ $$f -eq 0 ]; then f=1; echo "FAIL unit $$u exited with $$status"; fi; \
	  if ! grep -q ' passed, .* failed' $$log; then f=$$((f+1)); echo "FAIL unit $$u gave no summary"; fi; \
	  passed=$$((passed+p)); failed=$$((failed+f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Coefficient bank tests: make test-coeff
COEFF_BUILD    ?= build/coeff
COEFF_BANK_RTL ?= rtl/lib/lfb_coeff_bank.sv
COEFF_RTL       = $(shell grep '^rtl/lib/' flow/files.f | grep -v lfb_coeff_bank) $(COEFF_BANK_RTL) \
                  sim/primitives/LUT4.v sim/primitives/PFUMX.v sim/primitives/L6MUX21.v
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

# Planted bugs in a copy of the bank, each run on the filter layout, which has
# narrow words. Every one must make the testbench fail. Not part of CI.
COEFF_FAULTS := \
    "no_pointer_agreement@repair_due    <= agree && vote@repair_due    <= vote" \
    "no_quiet_window@repair_due && quiet && !blocked@repair_due && !blocked" \
    "reset_ignored@assign blocked = reset_seen | hold_chain[1];@assign blocked = hold_chain[1];" \
    "hold_ignored@assign blocked = reset_seen | hold_chain[1];@assign blocked = reset_seen;"

.PHONY: test-coeff-faults

test-coeff-faults:
	@caught=0; missed=0; \
	for fault in $(COEFF_FAULTS); do \
	  name=$${fault%%@*}; rest=$${fault#*@}; from=$${rest%%@*}; to=$${rest#*@}; \
	  dir=$(COEFF_BUILD)/fault_$$name; rm -rf $$dir; mkdir -p $$dir; \
	  if ! python3 -c 'import sys; p, a, b, o = sys.argv[1:]; s = open(p).read(); assert a in s, "no match"; open(o, "w").write(s.replace(a, b))' \
	      $(COEFF_BANK_RTL) "$$from" "$$to" $$dir/lfb_coeff_bank.sv; then \
	    missed=$$((missed+1)); echo "MISSED $$name: line not found"; continue; fi; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-coeff COEFF_UNITS=1 \
	    COEFF_BUILD=$$dir/build COEFF_BANK_RTL=$$dir/lfb_coeff_bank.sv \
	    COEFF_RTL="$(filter-out $(COEFF_BANK_RTL),$(COEFF_RTL)) $$dir/lfb_coeff_bank.sv" > $$dir/run.txt 2>&1; \
	  if grep -q '^FAIL filter_' $$dir/run.txt; then \
	    caught=$$((caught+1)); echo "CAUGHT $$name by $$(grep -c '^FAIL filter_' $$dir/run.txt) checks:" \
	      $$(grep '^FAIL filter_' $$dir/run.txt | cut -d' ' -f2 | head -4); \
	  else missed=$$((missed+1)); echo "MISSED $$name"; fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

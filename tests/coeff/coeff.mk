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
	@passed=0; failed=0; skipped=0; \
	for u in $(COEFF_UNITS); do \
	  mkdir -p $(COEFF_BUILD); \
	  if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COEFF_BUILD)/unit$$u/simulation \
	      > $(COEFF_BUILD)/unit$$u.make.txt 2>&1; then \
	    echo "FAIL unit $$u build: $$(grep -m1 -E 'Error|No rule' $(COEFF_BUILD)/unit$$u.make.txt)"; \
	    failed=$$((failed+1)); continue; fi; \
	  log=$(COEFF_BUILD)/unit$$u/run.txt; \
	  timeout 600 $(COEFF_BUILD)/unit$$u/simulation +verilator+rand+reset+2 +verilator+seed+$(COEFF_SEED) \
	    +seed=$(COEFF_SEED) > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP) ' $$log; \
	  p=$$(grep -c '^PASS ' $$log); f=$$(grep -c '^FAIL ' $$log); \
	  if [ $$status -ne 0 ] && [ $$f -eq 0 ]; then f=1; echo "FAIL unit $$u exited with $$status"; fi; \
	  if ! grep -q ' passed, .* failed' $$log; then f=$$((f+1)); echo "FAIL unit $$u gave no summary"; fi; \
	  passed=$$((passed+p)); failed=$$((failed+f)); skipped=$$((skipped+$$(grep -c '^SKIP ' $$log))); \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	test $$failed -eq 0

# Planted bugs in a copy of the bank, each run on the filter layout, which has
# narrow words. Every one must make the testbench fail. Not part of CI. The
# faulty copies are built side by side, because one build takes minutes.
COEFF_FAULTS := \
    "answer_at_first_load@          if (second_load) begin@          if (1'b1) begin" \
    "shift_from_own_hold@assign shift   = !stopped;@assign shift   = !hold_chain[1];" \
    "write_back_unshifted@!blocked && shift && shifted == 3'b111;@!blocked && shift;" \
    "no_withdrawal@assign withdrawn  = busy && request_chain[1] != serving;@assign withdrawn  = 1'b0;" \
    "quiet_window_any_word@quiet_count != '0 && repair_phase == taken_place;@quiet_count != '0;" \
    "no_quiet_window@assign fresh = quiet_count != '0 && repair_phase == taken_place;@assign fresh = 1'b0;" \
    "reset_ignored@assign blocked = reset_seen | hold_chain[1] | stopped;@assign blocked = hold_chain[1] | stopped;" \
    "hold_ignored@assign blocked = reset_seen | hold_chain[1] | stopped;@assign blocked = reset_seen | stopped;" \
    "no_phase_agreement@repair_due   <= agree && vote@repair_due   <= vote" \
    "data_unmasked@request.data[RING_BITS-1:0] & mask_of(target);@request.data[RING_BITS-1:0];" \
    "stop_from_own_hold@stopped    <= (held_copies[0]@stopped    <= held_copies[COPY]; if (1'b0) stopped <= (held_copies[0]"

.PHONY: test-coeff-faults

test-coeff-faults:
	@for fault in $(COEFF_FAULTS); do \
	  name=$${fault%%@*}; rest=$${fault#*@}; from=$${rest%%@*}; to=$${rest#*@}; \
	  dir=$(COEFF_BUILD)/fault_$$name; rm -rf $$dir; mkdir -p $$dir; \
	  if python3 -c 'import sys; p, a, b, o = sys.argv[1:]; s = open(p).read(); assert a in s, "no match"; open(o, "w").write(s.replace(a, b))' \
	      $(COEFF_BANK_RTL) "$$from" "$$to" $$dir/lfb_coeff_bank.sv 2> $$dir/anchor.txt; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-coeff COEFF_UNITS=1 \
	      COEFF_BUILD=$$dir/build COEFF_BANK_RTL=$$dir/lfb_coeff_bank.sv \
	      COEFF_RTL="$(filter-out $(COEFF_BANK_RTL),$(COEFF_RTL)) $$dir/lfb_coeff_bank.sv" > $$dir/run.txt 2>&1 & \
	  fi; \
	done; \
	wait; \
	caught=0; missed=0; \
	for fault in $(COEFF_FAULTS); do \
	  name=$${fault%%@*}; dir=$(COEFF_BUILD)/fault_$$name; \
	  if [ -s $$dir/anchor.txt ]; then \
	    missed=$$((missed+1)); echo "MISSED $$name: line not found"; \
	  elif grep -q '^FAIL filter_' $$dir/run.txt; then \
	    caught=$$((caught+1)); echo "CAUGHT $$name by $$(grep -c '^FAIL filter_' $$dir/run.txt) checks:" \
	      $$(grep '^FAIL filter_' $$dir/run.txt | cut -d' ' -f2); \
	  else missed=$$((missed+1)); echo "MISSED $$name: $$(grep -m1 -E '^FAIL|passed,' $$dir/run.txt)"; fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

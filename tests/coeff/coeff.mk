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
# narrow words. Every one must make a check fail that passes on the unchanged
# bank, so the unchanged bank is run beside them as the baseline. Not part of
# CI. The faulty copies are built side by side, because one build takes minutes.
COEFF_FAULTS := \
    "no_quiet_window@assign fresh = quiet_count != '0 && repair_target == taken_slot;@assign fresh = 1'b0;" \
    "quiet_window_any_word@quiet_count != '0 && repair_target == taken_slot;@quiet_count != '0;" \
    "quiet_window_short@localparam int QUIET_CYCLES = 16;@localparam int QUIET_CYCLES = 4;" \
    "no_pointer_agreement@repair_due    <= agree && vote != reads_seen[COPY];@repair_due    <= vote != reads_seen[COPY];" \
    "reset_ignored@assign blocked = reset_seen | hold_chain[1];@assign blocked = hold_chain[1];" \
    "hold_ignored@assign blocked = reset_seen | hold_chain[1];@assign blocked = reset_seen;" \
    "write_back_while_blocked@assign repair  = repair_due && !fresh && !blocked && !host_write;@assign repair  = repair_due && !fresh && !host_write;" \
    "write_back_over_host_write@assign write_target = host_write ? served_target : repair_target;@assign write_target = repair_due ? repair_target : served_target;" \
    "busy_read_kept_in_reset@if (withdrawn || (busy && blocked)) begin@if (withdrawn) begin" \
    "no_withdrawal@assign withdrawn  = busy && request_chain[1] != serving;@assign withdrawn  = 1'b0;" \
    "data_mask_short@& mask_of(target);@& (mask_of(target) >> 1);" \
    "sweep_vote_missing_term@assign vote  = (reads_seen[0] & reads_seen[1]) | (reads_seen[0] & reads_seen[2])@assign vote  = (reads_seen[0] & reads_seen[1]) | (reads_seen[0] & reads_seen[1])" \
    "datapath_vote_from_copy_a@.b(selected_copies[1]), .c(selected_copies[2]), .y(voted)@.b(selected_copies[0]), .c(selected_copies[2]), .y(voted)" \
    "enable_decode_other_bank@&& write_target == POINTER_BITS'(slot);@&& write_target == POINTER_BITS'(slot ^ 1);" \
    "read_without_pointer@read_match    <= reading && pointer == served_target;@read_match    <= reading;" \
    "word_past_last_taken@assign in_range   = 32'(request.word) < WORDS;@assign in_range   = 32'(request.word) <= WORDS;" \
    "datapath_one_register@    words  <= staged;@    words  <= voted;" \
    "power_on_keeps_words@if (power_on_reset) stored[slot][BITS-1:0] <= '0;@if (power_on_reset) stored[slot][BITS-1:0] <= stored[slot][BITS-1:0];" \
    "pointer_cleared_by_bunch_reset@.clk(clk_bunch), .reset(power_on_reset), .enable_copies(3'b111)@.clk(clk_bunch), .reset(power_on_reset | (&reset_copies)), .enable_copies(3'b111)" \
    "repair_flag_pointer_only@else                repair <= (|rewrite_copies) | pointer_repair;@else                repair <= pointer_repair;" \
    "read_past_last_waits@if (reading && 32'(served_target) >= SLOTS) begin@if (1'b0) begin"

.PHONY: test-coeff-faults

test-coeff-faults:
	@baseline=$(COEFF_BUILD)/fault_baseline; rm -rf $$baseline; mkdir -p $$baseline; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-coeff COEFF_UNITS=1 \
	  COEFF_BUILD=$$baseline/build > $$baseline/run.txt 2>&1 & \
	for fault in $(COEFF_FAULTS); do \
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
	if ! grep -q ' passed, .* failed' $$baseline/run.txt || grep -q '^FAIL unit' $$baseline/run.txt; then \
	  echo "FAIL baseline did not run: $$(grep -m1 -E '^FAIL|Error' $$baseline/run.txt)"; exit 1; fi; \
	grep '^FAIL filter_' $$baseline/run.txt | cut -d' ' -f2 | sort > $$baseline/failing.txt; \
	echo "baseline: $$(grep -m1 -E '^[0-9]+ passed' $$baseline/run.txt), failing there:" $$(cat $$baseline/failing.txt); \
	caught=0; missed=0; \
	for fault in $(COEFF_FAULTS); do \
	  name=$${fault%%@*}; dir=$(COEFF_BUILD)/fault_$$name; \
	  if [ -s $$dir/anchor.txt ]; then \
	    missed=$$((missed+1)); echo "MISSED $$name: line not found"; \
	  elif new=$$(grep '^FAIL filter_' $$dir/run.txt | cut -d' ' -f2 | sort | comm -23 - $$baseline/failing.txt) \
	      && [ -n "$$new" ]; then \
	    caught=$$((caught+1)); echo "CAUGHT $$name by $$(echo $$new | wc -w) checks:" $$new; \
	  else missed=$$((missed+1)); echo "MISSED $$name: $$(grep -m1 -E '^FAIL|passed,' $$dir/run.txt)"; fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

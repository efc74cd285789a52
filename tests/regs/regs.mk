# Register bank tests: make test-regs
REGS_BUILD    := build/regs
REGS_LISTED    = $(shell grep -E '^rtl/lib/|_pkg\.sv$$|^rtl/regs/' flow/files.f)
REGS_RTL      ?= $(REGS_LISTED) $(filter-out $(REGS_LISTED),rtl/lib/lfb_coeff_bank.sv) \
                 sim/primitives/LUT4.v sim/primitives/PFUMX.v sim/primitives/L6MUX21.v
REGS_TESTS    := tb_coefficient_forwarding tb_error_counters
REGS_SEED     ?= 1

.PHONY: test-regs

# static pattern, so a missing source fails instead of reusing an old build
$(foreach t,$(REGS_TESTS),$(REGS_BUILD)/$(t)/simulation): $(REGS_BUILD)/%/simulation: tests/regs/%.sv $(REGS_RTL) tests/regs/regs.mk
	mkdir -p $(REGS_BUILD)/$*
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 -Irtl/lib \
	  --Mdir $(REGS_BUILD)/$* -o simulation --top-module $* \
	  $(REGS_RTL) tests/regs/$*.sv > $(REGS_BUILD)/$*/build.txt 2>&1 \
	  || (cat $(REGS_BUILD)/$*/build.txt; exit 1)

test-regs: $(foreach t,$(REGS_TESTS),$(REGS_BUILD)/$(t)/simulation)
	@passed=0; failed=0; \
	for t in $(REGS_TESTS); do \
	  timeout 900 $(REGS_BUILD)/$$t/simulation +verilator+rand+reset+2 +verilator+seed+$(REGS_SEED) \
	    +seed=$(REGS_SEED) > $(REGS_BUILD)/$$t/run.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(REGS_BUILD)/$$t/run.txt; \
	  p=$$(grep -c '^PASS ' $(REGS_BUILD)/$$t/run.txt); f=$$(grep -c '^FAIL ' $(REGS_BUILD)/$$t/run.txt); \
	  if [ $$status -ne 0 ] && [ $$f -eq 0 ]; then f=1; echo "FAIL $$t exited with $$status"; fi; \
	  if [ $$p -eq 0 ] && [ $$f -eq 0 ]; then f=1; echo "FAIL $$t ran no check"; fi; \
	  if ! grep -q ' passed, .* failed' $(REGS_BUILD)/$$t/run.txt; then f=$$((f+1)); echo "FAIL $$t gave no summary"; fi; \
	  passed=$$((passed+p)); failed=$$((failed+f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Planted bugs in a copy of the register bank. Every one must make the
# testbench fail. Not part of CI. Dropping the registered reset from the arm or
# the commit step is not caught, because in a zero-delay simulation the control
# reset has already cleared the operation state that the step also needs.
REGS_BANK_RTL ?= rtl/regs/lfb_register_bank.sv
REGS_FAULTS := \
    "swap_to_active_bank_strobes@else if (request.data[0] != inputs.timing.active_bank)@else if (1'b1)" \
    "active_bank_write_taken@(coeff_bank == inputs.timing.active_bank || swap_pending@(swap_pending" \
    "no_not_ready_in_bunch_reset@else if (inputs.timing.bunch_in_reset || !coeff_idle[unit])@else if (!coeff_idle[unit])" \
    "coefficient_stop_ignored@inputs.coefficient_stop = majority(coefficient_stop_copies);@inputs.coefficient_stop = 1'b0;" \
    "coefficient_commit_ignores_stop@ACTION_COEFF: if (pending.kind == ACCESS_WRITE && inputs.coefficient_stop)@ACTION_COEFF: if (1'b0)"

.PHONY: test-regs-faults

# A fault counts as caught only by a check that passes on the unchanged bank.
test-regs-faults:
	@caught=0; missed=0; \
	mkdir -p $(REGS_BUILD)/fault_none; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-regs REGS_BUILD=$(REGS_BUILD)/fault_none/build \
	  > $(REGS_BUILD)/fault_none/run.txt 2>&1; \
	grep '^PASS ' $(REGS_BUILD)/fault_none/run.txt | cut -d' ' -f2 > $(REGS_BUILD)/fault_none/passing.txt; \
	for fault in $(REGS_FAULTS); do \
	  name=$${fault%%@*}; rest=$${fault#*@}; from=$${rest%%@*}; to=$${rest#*@}; \
	  dir=$(REGS_BUILD)/fault_$$name; rm -rf $$dir; mkdir -p $$dir; \
	  if ! python3 -c 'import sys; p, a, b, o = sys.argv[1:]; s = open(p).read(); assert s.count(a) == 1, "no single match"; open(o, "w").write(s.replace(a, b))' \
	      $(REGS_BANK_RTL) "$$from" "$$to" $$dir/lfb_register_bank.sv; then \
	    missed=$$((missed+1)); echo "MISSED $$name: line not found once"; continue; fi; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-regs REGS_BUILD=$$dir/build \
	    REGS_RTL="$(subst $(REGS_BANK_RTL),$$dir/lfb_register_bank.sv,$(REGS_RTL))" > $$dir/run.txt 2>&1; \
	  grep '^FAIL ' $$dir/run.txt | cut -d' ' -f2 | grep -Fxf $(REGS_BUILD)/fault_none/passing.txt > $$dir/caught.txt; \
	  if [ -s $$dir/caught.txt ]; then \
	    caught=$$((caught+1)); echo "CAUGHT $$name by $$(wc -l < $$dir/caught.txt) checks:" $$(head -4 $$dir/caught.txt); \
	  else missed=$$((missed+1)); echo "MISSED $$name"; fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

# Register bank tests: make test-regs
REGS_BUILD    := build/regs
REGS_LISTED    = $(shell grep -E '^rtl/lib/|_pkg\.sv$$|^rtl/regs/' flow/files.f)
REGS_RTL      ?= $(REGS_LISTED) $(filter-out $(REGS_LISTED),rtl/lib/lfb_coeff_bank.sv)
REGS_TESTS    := tb_coefficient_forwarding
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

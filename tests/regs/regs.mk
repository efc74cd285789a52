# Register bank tests: make test-regs
REGS_BUILD := build/regs
REGS_RTL   := rtl/lib/lfb_pkg.sv rtl/eth/lfb_eth_pkg.sv rtl/timing/lfb_timing_pkg.sv \
              rtl/regs/lfb_regs_pkg.sv rtl/lib/vote3.sv rtl/lib/tmr_sync.sv rtl/lib/reset_sync.sv \
              rtl/lib/tmr_request_crossing.sv rtl/regs/lfb_register_bank.sv
REGS_TESTS := tb_coefficient_storage
REGS_SEED  ?= 1

.PHONY: test-regs

$(REGS_BUILD)/%/simulation: tests/regs/%.sv $(REGS_RTL) tests/regs/regs.mk
	mkdir -p $(REGS_BUILD)/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
	  --Mdir $(REGS_BUILD)/$* -o simulation --top-module $* \
	  $(REGS_RTL) tests/regs/$*.sv > $(REGS_BUILD)/$*/build.txt 2>&1 \
	  || (cat $(REGS_BUILD)/$*/build.txt; exit 1)

# The flip-flops start from random values, so the power-on clear is seen to act.
test-regs: $(foreach t,$(REGS_TESTS),$(REGS_BUILD)/$(t)/simulation)
	@passed=0; failed=0; \
	for t in $(REGS_TESTS); do \
	  $(REGS_BUILD)/$$t/simulation +verilator+rand+reset+2 +verilator+seed+$(REGS_SEED) +seed=$(REGS_SEED) \
	    > $(REGS_BUILD)/$$t/run.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(REGS_BUILD)/$$t/run.txt; \
	  p=$$(grep -c '^PASS ' $(REGS_BUILD)/$$t/run.txt); f=$$(grep -c '^FAIL ' $(REGS_BUILD)/$$t/run.txt); \
	  if [ $$status -ne 0 ] && [ $$f -eq 0 ]; then f=1; echo "FAIL $$t exited with $$status"; fi; \
	  if [ $$p -eq 0 ] && [ $$f -eq 0 ]; then f=1; echo "FAIL $$t ran no check"; fi; \
	  if ! grep -q ' passed, .* failed' $(REGS_BUILD)/$$t/run.txt; then f=$$((f+1)); echo "FAIL $$t gave no summary"; fi; \
	  passed=$$((passed+p)); failed=$$((failed+f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

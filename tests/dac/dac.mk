# Whole-image lint, and the DAC end and clock tree testbench

DAC_BUILD    := $(BUILD)/dac
DAC_SOURCES  := rtl/lib/lfb_pkg.sv rtl/lib/vote3.sv rtl/lib/reset_sync.sv rtl/lib/tmr_sync.sv \
	rtl/lib/tmr_counter.sv rtl/timing/lfb_timing_pkg.sv rtl/timing/lfb_rf_monitor.sv \
	rtl/timing/lfb_reference_switch.sv rtl/timing/lfb_timing_control.sv rtl/dac/lfb_dac.sv \
	rtl/top/lfb_clocks.sv
DAC_MODELS   := $(sort $(wildcard sim/primitives/*.v))
DAC_CASES    := fine_trim trim_crossing mute mute_copy gearbox phase:+clkdivf_phase=0 phase:+clkdivf_phase=1 \
	rf_loss interlock restart_sweep:+clkdivf_phase=0 restart_sweep:+clkdivf_phase=1 \
	restart_window:+eclksyncb_seed=1 restart_skew restart_upset
DAC_TIMEOUT  := 900
CELLS_BB     ?= $(shell yosys-config --datdir)/ecp5/cells_bb.v
LINT_WAIVERS := $(sort $(wildcard rtl/*/*.vlt)) tests/datapath/datapath.vlt tests/dac/black_box.vlt

.PHONY: lint test-dac test-dac-mutants

# Whole image, every file of the synthesis list once, any warning fails
lint:
	@mkdir -p $(DAC_BUILD)
	awk 'NF && !seen[$$0]++' flow/files.f > $(DAC_BUILD)/lint_files.f
	verilator --lint-only -Wall --top-module lfb_top $(LINT_WAIVERS) $(CELLS_BB) flow/cells_slice.v -f $(DAC_BUILD)/lint_files.f

# $(1) build directory, $(2) source list
define dac_build
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-lint -Wno-style --top-module tb_dac \
	  -Mdir $(1)/obj -o ../tb_dac $(2) $(DAC_MODELS) tests/dac/tb_dac.sv > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

# $(1) build directory; prints one line per case and the closing count
define dac_run
	passed=0; failed=0; \
	for entry in $(DAC_CASES); do \
	  name=$${entry%%:*}; arguments=""; \
	  case $$entry in *:*) arguments=$${entry#*:};; esac; \
	  log=$(1)/$$(echo $$entry | tr ':+=' '___').log; \
	  if timeout $(DAC_TIMEOUT) $(1)/tb_dac +test=$$name $$arguments > $$log 2>&1 \
	     && grep -q "^PASS $$name " $$log && ! grep -q "^FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$entry"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$entry (see $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"
endef

$(DAC_BUILD)/tb_dac: $(DAC_SOURCES) $(DAC_MODELS) tests/dac/tb_dac.sv
	$(call dac_build,$(DAC_BUILD),$(DAC_SOURCES))

test-dac: $(DAC_BUILD)/tb_dac
	@$(call dac_run,$(DAC_BUILD)) | tee $(DAC_BUILD)/summary.txt; \
	grep -q ", 0 failed$$" $(DAC_BUILD)/summary.txt

# Every planted fault must make at least one case fail
DAC_MUTANTS := $(sort $(basename $(notdir $(wildcard tests/cases/dac/*.sed))))

test-dac-mutants:
	@status=0; \
	if [ -z "$(DAC_MUTANTS)" ]; then echo "no planted faults found"; exit 1; fi; \
	for mutant in $(DAC_MUTANTS); do \
	  dir=$(DAC_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; sources=""; \
	  target=$$(sed -n 's/^# file //p' tests/cases/dac/$$mutant.sed); \
	  for file in $(DAC_SOURCES); do \
	    if [ "$$file" = "$$target" ]; then \
	      sed -f tests/cases/dac/$$mutant.sed $$file > $$dir/rtl/$$(basename $$file); \
	      if cmp -s $$file $$dir/rtl/$$(basename $$file); then echo "FAIL  $$mutant changes nothing"; status=1; fi; \
	      sources="$$sources $$dir/rtl/$$(basename $$file)"; \
	    else sources="$$sources $$file"; fi; \
	  done; \
	  if ! $(MAKE) --no-print-directory -s dac-mutant-build DAC_MUTANT_DIR=$$dir DAC_MUTANT_SOURCES="$$sources" > /dev/null; then \
	    echo "FAIL  $$mutant does not build"; status=1; continue; fi; \
	  result=$$( { $(call dac_run,$$dir); } | tail -1 ); \
	  if echo "$$result" | grep -q ", 0 failed$$"; then echo "FAIL  $$mutant not caught ($$result)"; status=1; \
	  else echo "pass  $$mutant caught ($$result)"; fi; \
	done; exit $$status

dac-mutant-build:
	$(call dac_build,$(DAC_MUTANT_DIR),$(DAC_MUTANT_SOURCES))

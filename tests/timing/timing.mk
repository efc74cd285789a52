# Bunch timing unit tests and lint

TIMING_BUILD   := $(BUILD)/timing
TIMING_SOURCES := rtl/lib/lfb_pkg.sv rtl/lib/vote3.sv rtl/lib/tmr_disagree.sv rtl/lib/tmr_sync.sv rtl/lib/reset_sync.sv \
	rtl/timing/lfb_timing_pkg.sv rtl/timing/lfb_rf_monitor.sv rtl/timing/lfb_reference_switch.sv \
	rtl/timing/lfb_timing_control.sv rtl/timing/lfb_acquire.sv rtl/timing/lfb_labels.sv \
	rtl/timing/lfb_mute.sv rtl/timing/lfb_timing.sv
TIMING_CASES   := acquire missing_fiducial moved_fiducial latency_change mute_causes upset \
	stale_arm swap rf_loss trim_2 trim_999 control_reset adc_restart
TIMING_TIMEOUT := 600
# the repair watch of copy A is built from LUT4 cells
TIMING_MODELS  := sim/primitives/LUT4.v

# latency slips, control resets and per-copy resets, with the real ADC capture
TIMING_RULES_SOURCES := $(TIMING_SOURCES) rtl/lib/tmr_counter.sv rtl/lib/tmr_flag.sv \
	rtl/lib/async_fifo_tmr.sv rtl/frontend/lfb_adc_capture.sv sim/primitives/IDDRX1F.v
TIMING_RULES_CASES   := latency_slip latency_slip_crossing latency_slip_first_crossing latency_drift_limit \
	band_upset latency_stall control_reset_switch

.PHONY: test-timing lint-timing synth-timing

$(TIMING_BUILD)/tb_timing: $(TIMING_SOURCES) rtl/timing/lfb_timing.vlt tests/timing/tb_timing.sv
	mkdir -p $(TIMING_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-lint -Wno-style --top-module tb_timing \
	  -Mdir $(TIMING_BUILD)/obj -o ../tb_timing \
	  rtl/timing/lfb_timing.vlt $(TIMING_SOURCES) $(TIMING_MODELS) tests/timing/tb_timing.sv > $(TIMING_BUILD)/build.log 2>&1 \
	  || { tail -30 $(TIMING_BUILD)/build.log; exit 1; }

$(TIMING_BUILD)/tb_timing_rules: $(TIMING_RULES_SOURCES) rtl/timing/lfb_timing.vlt tests/timing/tb_timing_rules.sv
	mkdir -p $(TIMING_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 -Wno-lint -Wno-style --top-module tb_timing_rules \
	  -Mdir $(TIMING_BUILD)/rules_obj -o ../tb_timing_rules \
	  rtl/timing/lfb_timing.vlt $(TIMING_RULES_SOURCES) $(TIMING_MODELS) tests/timing/tb_timing_rules.sv \
	  > $(TIMING_BUILD)/rules_build.log 2>&1 || { tail -30 $(TIMING_BUILD)/rules_build.log; exit 1; }

$(TIMING_BUILD)/tb_timing_copy_reset: $(TIMING_SOURCES) rtl/timing/lfb_timing.vlt tests/timing/tb_timing_copy_reset.sv
	mkdir -p $(TIMING_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 -Wno-lint -Wno-style --top-module tb_timing_copy_reset \
	  -Mdir $(TIMING_BUILD)/copy_reset_obj -o ../tb_timing_copy_reset \
	  rtl/timing/lfb_timing.vlt $(TIMING_SOURCES) $(TIMING_MODELS) tests/timing/tb_timing_copy_reset.sv \
	  > $(TIMING_BUILD)/copy_reset_build.log 2>&1 || { tail -30 $(TIMING_BUILD)/copy_reset_build.log; exit 1; }

# A testbench that does not build fails each of its cases.
test-timing: $(TIMING_BUILD)/tb_timing
	@passed=0; failed=0; \
	for name in $(TIMING_CASES); do \
	  if timeout $(TIMING_TIMEOUT) $(TIMING_BUILD)/tb_timing +test=$$name > $(TIMING_BUILD)/$$name.log 2>&1 \
	     && grep -q "^PASS $$name " $(TIMING_BUILD)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name (see $(TIMING_BUILD)/$$name.log)"; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory $(TIMING_BUILD)/tb_timing_rules || rm -f $(TIMING_BUILD)/tb_timing_rules; \
	for name in $(TIMING_RULES_CASES); do \
	  if [ -x $(TIMING_BUILD)/tb_timing_rules ] \
	     && timeout $(TIMING_TIMEOUT) $(TIMING_BUILD)/tb_timing_rules +test=$$name > $(TIMING_BUILD)/$$name.log 2>&1 \
	     && grep -q "^PASS $$name " $(TIMING_BUILD)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name (see $(TIMING_BUILD)/$$name.log or rules_build.log)"; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory $(TIMING_BUILD)/tb_timing_copy_reset || rm -f $(TIMING_BUILD)/tb_timing_copy_reset; \
	if [ -x $(TIMING_BUILD)/tb_timing_copy_reset ] \
	   && timeout $(TIMING_TIMEOUT) $(TIMING_BUILD)/tb_timing_copy_reset > $(TIMING_BUILD)/copy_reset.log 2>&1 \
	   && grep -q "^PASS copy_reset " $(TIMING_BUILD)/copy_reset.log; then \
	  passed=$$((passed + 1)); echo "pass  copy_reset"; \
	else \
	  failed=$$((failed + 1)); echo "FAIL  copy_reset (see $(TIMING_BUILD)/copy_reset.log or copy_reset_build.log)"; \
	fi; \
	echo "test-timing: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

lint-timing:
	verilator --lint-only -Wall --top-module lfb_timing rtl/lib/lint.vlt rtl/timing/lfb_timing.vlt $(TIMING_SOURCES) \
	  tests/dac/black_box.vlt flow/cells_slice.v

synth-timing:
	mkdir -p $(TIMING_BUILD)
	yosys -q -l $(TIMING_BUILD)/synth.log -p "read_slang -v flow/cells_slice.v $(TIMING_SOURCES) --top lfb_timing --keep-hierarchy; synth_ecp5 -top lfb_timing; stat" > /dev/null
	grep -A12 "Count including submodules" $(TIMING_BUILD)/synth.log | tail -12

# every case must fail on its planted fault
.PHONY: test-timing-faults
test-timing-faults:
	python3 tests/timing/plant_faults.py

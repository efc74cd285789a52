# Register path unit tests: make test-eth
ETH_BUILD   := build/eth
ETH_RTL     := rtl/lib/lfb_pkg.sv rtl/eth/lfb_eth_pkg.sv rtl/eth/lfb_engine_pkg.sv \
               rtl/timing/lfb_timing_pkg.sv rtl/record/lfb_recorder_pkg.sv rtl/regs/lfb_regs_pkg.sv rtl/lib/vote3.sv rtl/lib/tmr_sync.sv \
               rtl/lib/tmr_disagree.sv rtl/lib/tmr_counter.sv rtl/lib/reset_sync.sv rtl/lib/secded_encode.sv \
               rtl/lib/secded_decode.sv rtl/lib/tmr_request_crossing.sv \
               rtl/eth/lfb_gray_pointer.sv rtl/eth/lfb_frame_buffer.sv rtl/eth/lfb_transmit_buffer.sv rtl/eth/lfb_buffer_port.sv rtl/eth/lfb_frozen_reader.sv rtl/record/lfb_recorder_stream.sv \
               rtl/eth/lfb_rgmii_rx.sv rtl/eth/lfb_rgmii_tx.sv rtl/eth/lfb_mac_rx.sv \
               rtl/eth/lfb_mac_tx.sv rtl/eth/lfb_register_engine.sv rtl/eth/lfb_register_path.sv \
               rtl/regs/lfb_register_bank.sv rtl/lib/lfb_wide_mux.sv rtl/lib/lfb_coeff_bank.sv
ETH_MODELS  := sim/primitives/IDDRX1F.v sim/primitives/ODDRX1F.v sim/primitives/LUT4.v \
               sim/primitives/PFUMX.v sim/primitives/L6MUX21.v
ETH_TESTS   := tb_register_path

.PHONY: test-eth test-eth-long lint-eth synth-eth FORCE

lint-eth:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(ETH_RTL) $(ETH_MODELS) rtl/lib/lint.vlt rtl/eth/lint.vlt rtl/record/lint.vlt \
	  --top-module lfb_register_path
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(ETH_RTL) $(ETH_MODELS) rtl/lib/lint.vlt rtl/eth/lint.vlt rtl/record/lint.vlt \
	  --top-module lfb_register_bank

$(ETH_BUILD)/%/simulation: tests/eth/%.sv $(ETH_RTL) $(ETH_MODELS) tests/eth/eth.mk
	mkdir -p $(ETH_BUILD)/$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
	  --Mdir $(ETH_BUILD)/$* -o simulation --top-module $* \
	  $(ETH_RTL) $(ETH_MODELS) tests/eth/$*.sv > $(ETH_BUILD)/$*/build.txt 2>&1 \
	  || (cat $(ETH_BUILD)/$*/build.txt; exit 1)

# the counterexample cases of the protocol model check, one path a line
ETH_CASES := $(ETH_BUILD)/protocol_cases.txt

$(ETH_CASES): FORCE
	mkdir -p $(ETH_BUILD)
	ls tests/cases/protocol/*.txt > $@ || true

test-eth: $(foreach t,$(ETH_TESTS),$(ETH_BUILD)/$(t)/simulation) $(ETH_CASES)
	@passed=0; failed=0; \
	for t in $(ETH_TESTS); do \
	  $(ETH_BUILD)/$$t/simulation +protocol_cases=$(ETH_CASES) > $(ETH_BUILD)/$$t/run.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(ETH_BUILD)/$$t/run.txt; \
	  p=$$(grep -c '^PASS ' $(ETH_BUILD)/$$t/run.txt); f=$$(grep -c '^FAIL ' $(ETH_BUILD)/$$t/run.txt); \
	  if [ $$status -ne 0 ] && [ $$f -eq 0 ]; then f=1; echo "FAIL $$t exited with $$status"; fi; \
	  if ! grep -q ' passed, .* failed' $(ETH_BUILD)/$$t/run.txt; then f=$$((f+1)); echo "FAIL $$t gave no summary"; fi; \
	  passed=$$((passed+p)); failed=$$((failed+f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same checks with the scrub checks idle for 11 ms, outside CI
test-eth-long: $(ETH_BUILD)/tb_register_path/simulation $(ETH_CASES)
	$(ETH_BUILD)/tb_register_path/simulation +idle_us=11000 +protocol_cases=$(ETH_CASES) > $(ETH_BUILD)/tb_register_path/long.txt 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |passed' $(ETH_BUILD)/tb_register_path/long.txt; \
	grep -q ' 0 failed' $(ETH_BUILD)/tb_register_path/long.txt && test $$status -eq 0

# Out-of-context synthesis of the two tops, for their size
ETH_SYNTH_TOPS := lfb_register_path lfb_register_bank

synth-eth:
	mkdir -p $(ETH_BUILD)/synth
	for top in $(ETH_SYNTH_TOPS); do \
	  yosys -q -l $(ETH_BUILD)/synth/$$top.log -p "read_slang --keep-hierarchy --empty-blackboxes \
	    -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v flow/cells_slice.v $(ETH_RTL) --top $$top; \
	    synth_ecp5 -top $$top -nowidelut; tee -o $(ETH_BUILD)/synth/$$top.txt stat -top $$top" \
	  || exit 1; \
	  echo "$$top:"; grep -E 'LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C' $(ETH_BUILD)/synth/$$top.txt | tail -6; \
	done

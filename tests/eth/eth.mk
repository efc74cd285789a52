# Register path unit tests: make test-eth
ETH_BUILD      ?= build/eth
ETH_ENGINE_RTL ?= rtl/eth/lfb_register_engine.sv
ETH_RTL     := rtl/lib/lfb_pkg.sv rtl/eth/lfb_eth_pkg.sv rtl/eth/lfb_engine_pkg.sv \
               rtl/timing/lfb_timing_pkg.sv rtl/record/lfb_recorder_pkg.sv rtl/regs/lfb_regs_pkg.sv rtl/lib/vote3.sv rtl/lib/tmr_sync.sv \
               rtl/lib/tmr_disagree.sv rtl/lib/tmr_counter.sv rtl/lib/reset_sync.sv rtl/lib/secded_encode.sv \
               rtl/lib/secded_decode.sv rtl/lib/tmr_request_crossing.sv \
               rtl/eth/lfb_gray_pointer.sv rtl/eth/lfb_frame_buffer.sv rtl/eth/lfb_transmit_buffer.sv rtl/eth/lfb_buffer_port.sv rtl/eth/lfb_frozen_reader.sv rtl/record/lfb_recorder_stream.sv \
               rtl/eth/lfb_rgmii_rx.sv rtl/eth/lfb_rgmii_tx.sv rtl/eth/lfb_mac_rx.sv \
               rtl/eth/lfb_mac_tx.sv $(ETH_ENGINE_RTL) rtl/eth/lfb_register_path.sv \
               rtl/regs/lfb_register_bank.sv rtl/lib/lfb_wide_mux.sv rtl/lib/lfb_coeff_bank.sv
ETH_MODELS  := sim/primitives/IDDRX1F.v sim/primitives/ODDRX1F.v sim/primitives/LUT4.v \
               sim/primitives/PFUMX.v sim/primitives/L6MUX21.v
ETH_TESTS   := tb_register_path

.PHONY: test-eth test-eth-long test-eth-faults lint-eth synth-eth FORCE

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

# Planted faults in a copy of the register engine, each of which must make
# test-eth fail. Not part of CI. Each line is name@text@replacement, and the
# text must occur exactly once. The copies are built ETH_FAULT_JOBS at a time.
# length_high_byte_once keeps the second add at offset 39, because && binds
# before ||, so only the high byte of the UDP length leaves the pseudo-header
# and only replies of 256 bytes or more show it.
ETH_FAULTS := \
    "zero_sent_as_zero@return sum == 16'hffff ? 16'hffff : ~sum;@return ~sum;" \
    "stopped_words_summed@if (voted.op_status == STATUS_DONE && voted.op_code != OPCODE_WRITE)@if (voted.op_code != OPCODE_WRITE)" \
    "length_high_byte_once@sum_twice   = voted.sum_offset@sum_twice   = 1'b0 && voted.sum_offset" \
    "long_sum_carried@next.body_sum    = '0;@next.body_sum    = voted.body_sum;" \
    "long_headers_dropped@next.body_sum    = '0;@next.body_sum    = '0; next.head_sum = '0;" \
    "header_reply_unsummed@S_SHORT_CHECKSUM: next = start_checksum(next, S_POST_IDLE);@S_SHORT_CHECKSUM: next.step = S_POST_IDLE;"
ETH_FAULT_JOBS ?= 3

test-eth-faults:
	@for fault in $(ETH_FAULTS); do \
	  name=$${fault%%@*}; rest=$${fault#*@}; from=$${rest%%@*}; to=$${rest#*@}; \
	  dir=$(ETH_BUILD)/fault_$$name; rm -rf $$dir; mkdir -p $$dir; \
	  while [ $$(jobs -r | wc -l) -ge $(ETH_FAULT_JOBS) ]; do sleep 5; done; \
	  if python3 -c 'import sys; p, a, b, o = sys.argv[1:]; s = open(p).read(); assert s.count(a) == 1, "text found %d times" % s.count(a); open(o, "w").write(s.replace(a, b))' \
	      $(ETH_ENGINE_RTL) "$$from" "$$to" $$dir/lfb_register_engine.sv 2> $$dir/anchor.txt; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-eth \
	      ETH_BUILD=$$dir/build ETH_ENGINE_RTL=$$dir/lfb_register_engine.sv > $$dir/run.txt 2>&1 & \
	  fi; \
	done; \
	wait; \
	caught=0; missed=0; \
	for fault in $(ETH_FAULTS); do \
	  name=$${fault%%@*}; dir=$(ETH_BUILD)/fault_$$name; \
	  if [ -s $$dir/anchor.txt ]; then \
	    missed=$$((missed+1)); echo "MISSED $$name: $$(tail -1 $$dir/anchor.txt)"; \
	  elif grep -qE '^[0-9]+ passed, [0-9]+ failed' $$dir/build/tb_register_path/run.txt 2>/dev/null \
	       && grep -qE '^FAIL [a-z]' $$dir/run.txt; then \
	    caught=$$((caught+1)); echo "CAUGHT $$name by $$(grep -cE '^FAIL [a-z]' $$dir/run.txt) checks:" \
	      $$(grep -E '^FAIL [a-z]' $$dir/run.txt | cut -d' ' -f2); \
	  else missed=$$((missed+1)); echo "MISSED $$name: $$(grep -m1 -E '^FAIL|passed,|rror' $$dir/run.txt)"; fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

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

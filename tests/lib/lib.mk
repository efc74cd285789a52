# Library unit tests (make -f tests/lib/lib.mk test-lib, from the repository root)

LIB_TESTS   := tb_vote3 tb_secded tb_reset_sync tb_tmr_counter tb_secded_ram \
               tb_lfb_table tb_async_fifo_tmr tb_crossings tb_gray_total tb_table_swap tb_lfb_multiply
# The coefficient bank has its own suite (test-coeff). Icarus 13 takes no
# packed array parameter, which the bank's word widths are.
LIB_SOURCES  = $(filter-out rtl/lib/lfb_coeff_bank.sv rtl/lib/lfb_wide_mux.sv,$(shell grep '^rtl/lib/' flow/files.f))
LIB_MODELS  := sim/primitives/MULT18X18D.v sim/primitives/LUT4.v
LIB_BUILD   := build/lib
LIB_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                       -Irtl/lib -Itests/lib

.PHONY: test-lib test-lib-mutants lint-lib synth-lib

# Every testbench runs under Verilator and Icarus. A run counts as passed
# only when it prints its PASS line, so a build error or a crash is a failure.
test-lib:
	@mkdir -p $(LIB_BUILD)/verilator $(LIB_BUILD)/icarus
	@passed=0; failed=0; \
	for tb in $(LIB_TESTS); do \
	    if verilator $(LIB_VERILATOR_FLAGS) $(LIB_SOURCES) $(LIB_MODELS) tests/lib/$$tb.sv --top-module $$tb \
	           -Mdir $(LIB_BUILD)/verilator/$$tb -o $$tb > $(LIB_BUILD)/verilator/$$tb.build.log 2>&1 && \
	       timeout 600 $(LIB_BUILD)/verilator/$$tb/$$tb > $(LIB_BUILD)/verilator/$$tb.log 2>&1 && \
	       grep -q '^PASS' $(LIB_BUILD)/verilator/$$tb.log; then \
	        passed=$$((passed + 1)); echo "PASS verilator $$tb"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL verilator $$tb (see $(LIB_BUILD)/verilator/$$tb*.log)"; \
	    fi; \
	    if iverilog -g2012 -Irtl/lib -Itests/lib -o $(LIB_BUILD)/icarus/$$tb $(LIB_SOURCES) $(LIB_MODELS) \
	           tests/lib/$$tb.sv > $(LIB_BUILD)/icarus/$$tb.build.log 2>&1 && \
	       timeout 900 vvp -n $(LIB_BUILD)/icarus/$$tb > $(LIB_BUILD)/icarus/$$tb.log 2>&1 && \
	       grep -q '^PASS' $(LIB_BUILD)/icarus/$$tb.log; then \
	        passed=$$((passed + 1)); echo "PASS icarus $$tb"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL icarus $$tb (see $(LIB_BUILD)/icarus/$$tb*.log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Planted bugs in a copy of the library. Each must make its testbench fail.
LIB_MUTANTS := \
    "secded_decode.sv|parity && syndrome ==|!parity && syndrome ==|tb_secded" \
    "tmr_counter.sv|base      = load_seen ? value_seen : majority(seen);|base      = load_seen ? value_seen : seen[0];|tb_tmr_counter" \
    "lfb_table.sv|~(landing_write && port_address == slot_address) &|1'b1 &|tb_lfb_table" \
    "async_fifo_tmr.sv|assign advance = enable & ~limit;|assign advance = enable;|tb_async_fifo_tmr" \
    "lfb_pkg.sv|EVENT_COUNT_BITS   = 5;|EVENT_COUNT_BITS   = 3;|tb_gray_total" \
    "tmr_gray_count.sv|return b;|return a;|tb_gray_total"

test-lib-mutants:
	@caught=0; missed=0; \
	for mutant in $(LIB_MUTANTS); do \
	    file=$${mutant%%|*}; rest=$${mutant#*|}; from=$${rest%%|*}; rest=$${rest#*|}; \
	    to=$${rest%%|*}; tb=$${rest#*|}; dir=$(LIB_BUILD)/mutant/$$tb; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/lib/*.sv $$dir/rtl/; \
	    python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); assert a in s, "no match"; open(p, "w").write(s.replace(a, b))' \
	        $$dir/rtl/$$file "$$from" "$$to" || { missed=$$((missed + 1)); continue; }; \
	    if verilator $(LIB_VERILATOR_FLAGS) -I$$dir/rtl $$(echo $(LIB_SOURCES) | sed "s|rtl/lib/|$$dir/rtl/|g") \
	           tests/lib/$$tb.sv --top-module $$tb -Mdir $$dir/obj -o $$tb > $$dir/build.log 2>&1 && \
	       timeout 600 $$dir/obj/$$tb > $$dir/run.log 2>&1 && grep -q '^PASS' $$dir/run.log; then \
	        missed=$$((missed + 1)); echo "MISSED $$file in $$tb"; \
	    else \
	        caught=$$((caught + 1)); echo "CAUGHT $$file in $$tb"; \
	    fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

lint-lib:
	verilator --lint-only -Wall rtl/lib/lint.vlt $(LIB_SOURCES) --top-module lfb_table

# Resource check: block RAM count of secded_ram and three kept copies in a
# table. Each case prints its figures and fails when they differ.
LIB_RAM_CASES := 16:1000:2 16:2048:3 32:2048:5

synth-lib:
	@mkdir -p $(LIB_BUILD)/synth
	@failed=0; \
	for case in $(LIB_RAM_CASES); do \
	    bits=$${case%%:*}; rest=$${case#*:}; depth=$${rest%%:*}; expected=$${rest#*:}; \
	    stat=$(LIB_BUILD)/synth/ram_$${bits}_$${depth}.stat; rm -f $$stat; \
	    yosys -q -l $(LIB_BUILD)/synth/ram_$${bits}_$${depth}.log -p "read_slang --keep-hierarchy \
	        $(LIB_SOURCES) tests/lib/synth_ram_wrapper.sv --top synth_ram_wrapper \
	        -G DATA_BITS=$$bits -G DEPTH=$$depth; synth_ecp5 -top synth_ram_wrapper; \
	        tee -q -o $$stat stat" > /dev/null 2>&1; \
	    count=$$(sed -n '/design hierarchy/,$$p' $$stat 2>/dev/null | awk '$$2 == "DP16KD" {print $$1}'); \
	    echo "secded_ram $$depth x $$bits data bits: $${count:-none} DP16KD, expected $$expected"; \
	    test "$$count" = "$$expected" || failed=$$((failed + 1)); \
	done; \
	stat=$(LIB_BUILD)/synth/table.stat; rm -f $$stat; \
	yosys -q -l $(LIB_BUILD)/synth/table.log -p "read_slang --keep-hierarchy $(LIB_SOURCES) \
	    --top lfb_table -G DATA_BITS=32; synth_ecp5 -top lfb_table; tee -q -o $$stat stat" \
	    > /dev/null 2>&1; \
	for copy in copy_a copy_b copy_c; do \
	    kept=$$(grep -c "^=== .*\.$$copy ===" $$stat 2>/dev/null); \
	    echo "lfb_table: $$kept kept modules named $$copy"; \
	    test "$${kept:-0}" -eq 3 || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

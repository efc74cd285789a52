# Datapath unit tests (make test-datapath from the repository root)

DATAPATH_BUILD   := build/datapath
DATAPATH_SOURCES  = $(shell grep -E '^rtl/(lib|frontend|filter|equalizer|synth)/' flow/files.f)
DATAPATH_MODELS  := sim/primitives/MULT18X18D.v sim/primitives/LUT4.v sim/primitives/PFUMX.v \
                    sim/primitives/L6MUX21.v
DATAPATH_VERILATOR_FLAGS := --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style \
                            --timescale 1ns/1ps -Irtl/lib

# case name, then plusargs separated by commas
DATAPATH_CASES := \
    fe_corners filter_impulse gain_corners prerotation eq_full synth_impulse \
    bank_swap copy_upset bank_swap:+trim=999 eq_full:+seed=7,+trim=417 \
    host_scrub:+trim=850 history_double:+turns=38 history_double:+trim=999,+turns=38

.PHONY: test-datapath lint-datapath

# A case counts only through its PASS and FAIL lines and its closing DONE line,
# so a build error, a crash or a time-out is a failure.
test-datapath:
	@mkdir -p $(DATAPATH_BUILD)/chain $(DATAPATH_BUILD)/capture $(DATAPATH_BUILD)/ram_reset
	@passed=0; failed=0; \
	if ! verilator $(DATAPATH_VERILATOR_FLAGS) $(DATAPATH_SOURCES) $(DATAPATH_MODELS) tests/datapath/tb_datapath.sv \
	        --top-module tb_datapath -Mdir $(DATAPATH_BUILD)/chain/obj -o tb_datapath \
	        > $(DATAPATH_BUILD)/chain/build.log 2>&1; then \
	    echo "FAIL tb_datapath build (see $(DATAPATH_BUILD)/chain/build.log)"; failed=$$((failed + 1)); \
	else \
	    for entry in $(DATAPATH_CASES); do \
	        name=$${entry%%:*}; arguments=""; \
	        case $$entry in *:*) arguments=$$(echo $${entry#*:} | tr ',' ' ');; esac; \
	        log=$(DATAPATH_BUILD)/chain/$$(echo $$entry | tr ':,+=' '____').log; \
	        timeout 600 $(DATAPATH_BUILD)/chain/obj/tb_datapath +case=$$name $$arguments > $$log 2>&1 || true; \
	        grep -E '^(PASS|FAIL)' $$log | sed "s|^\([A-Z]*\) |\1 $$arguments |" || true; \
	        passed=$$((passed + $$(grep -c '^PASS' $$log || true))); \
	        failed=$$((failed + $$(grep -c '^FAIL' $$log || true))); \
	        if ! grep -q "^DONE $$name" $$log; then \
	            echo "FAIL $$entry did not finish (see $$log)"; failed=$$((failed + 1)); fi; \
	    done; \
	fi; \
	if ! verilator $(DATAPATH_VERILATOR_FLAGS) $(DATAPATH_SOURCES) sim/primitives/IDDRX1F.v sim/primitives/LUT4.v \
	        tests/datapath/tb_adc_capture.sv --top-module tb_adc_capture \
	        -Mdir $(DATAPATH_BUILD)/capture/obj -o tb_adc_capture \
	        > $(DATAPATH_BUILD)/capture/build.log 2>&1; then \
	    echo "FAIL tb_adc_capture build (see $(DATAPATH_BUILD)/capture/build.log)"; failed=$$((failed + 1)); \
	else \
	    log=$(DATAPATH_BUILD)/capture/run.log; \
	    timeout 600 $(DATAPATH_BUILD)/capture/obj/tb_adc_capture > $$log 2>&1 || true; \
	    grep -E '^(PASS|FAIL)' $$log || true; \
	    passed=$$((passed + $$(grep -c '^PASS' $$log || true))); \
	    failed=$$((failed + $$(grep -c '^FAIL' $$log || true))); \
	    if ! grep -q '^DONE' $$log; then echo "FAIL tb_adc_capture did not finish (see $$log)"; failed=$$((failed + 1)); fi; \
	fi; \
	if ! verilator $(DATAPATH_VERILATOR_FLAGS) -Itests/lib $(DATAPATH_SOURCES) $(DATAPATH_MODELS) tests/datapath/tb_ram_reset.sv \
	        --top-module tb_ram_reset -Mdir $(DATAPATH_BUILD)/ram_reset/obj -o tb_ram_reset \
	        > $(DATAPATH_BUILD)/ram_reset/build.log 2>&1; then \
	    echo "FAIL tb_ram_reset build (see $(DATAPATH_BUILD)/ram_reset/build.log)"; failed=$$((failed + 1)); \
	else \
	    log=$(DATAPATH_BUILD)/ram_reset/run.log; \
	    timeout 600 $(DATAPATH_BUILD)/ram_reset/obj/tb_ram_reset > $$log 2>&1 || true; \
	    grep -E '^(PASS|FAIL)' $$log || true; \
	    passed=$$((passed + $$(grep -c '^PASS' $$log || true))); \
	    failed=$$((failed + $$(grep -c '^FAIL' $$log || true))); \
	    if ! grep -q '^DONE' $$log; then echo "FAIL tb_ram_reset did not finish (see $$log)"; failed=$$((failed + 1)); fi; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

lint-datapath:
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/lib/lint.vlt tests/datapath/datapath.vlt $(DATAPATH_SOURCES) $(DATAPATH_MODELS) --top-module lfb_front_end
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/lib/lint.vlt tests/datapath/datapath.vlt $(DATAPATH_SOURCES) $(DATAPATH_MODELS) --top-module lfb_filter_bank
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/lib/lint.vlt tests/datapath/datapath.vlt $(DATAPATH_SOURCES) $(DATAPATH_MODELS) --top-module lfb_equalizer
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/lib/lint.vlt tests/datapath/datapath.vlt $(DATAPATH_SOURCES) $(DATAPATH_MODELS) --top-module lfb_synthesizer
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/lib/lint.vlt tests/datapath/datapath.vlt $(DATAPATH_SOURCES) sim/primitives/IDDRX1F.v sim/primitives/LUT4.v --top-module lfb_adc_capture

# Out-of-context synthesis and place and route of the datapath units at 133 MHz
DATAPATH_OOC_UNITS := lfb_filter_bank lfb_synthesizer lfb_equalizer lfb_front_end
DATAPATH_CELLS_BB   = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: ooc-datapath

ooc-datapath:
	@mkdir -p $(DATAPATH_BUILD)/ooc
	grep -E '^rtl/(lib|frontend|filter|equalizer|synth)/' flow/files.f > $(DATAPATH_BUILD)/ooc/files.f
	@for unit in $(DATAPATH_OOC_UNITS); do \
	    yosys -q -l $(DATAPATH_BUILD)/ooc/$$unit.yosys.log \
	        -p "read_slang --keep-hierarchy --empty-blackboxes -v $(DATAPATH_CELLS_BB) -v flow/cells_slice.v -f $(DATAPATH_BUILD)/ooc/files.f --top $$unit" \
	        -p "hierarchy -check -top $$unit" \
	        -p "synth_ecp5 -top $$unit -json $(DATAPATH_BUILD)/ooc/$$unit.json" \
	        -p "tee -o $(DATAPATH_BUILD)/ooc/$$unit.stat stat" > /dev/null && \
	    nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq 133 --seed 1 \
	        --json $(DATAPATH_BUILD)/ooc/$$unit.json --log $(DATAPATH_BUILD)/ooc/$$unit.pnr.log > /dev/null 2>&1; \
	    grep -E 'MULT18X18D|DP16KD' $(DATAPATH_BUILD)/ooc/$$unit.stat | tail -2 | sed "s|^|$$unit |"; \
	    grep 'Max frequency' $(DATAPATH_BUILD)/ooc/$$unit.pnr.log | tail -1 | sed "s|^|$$unit |" || \
	        echo "$$unit place and route did not finish"; \
	done

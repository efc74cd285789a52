# Post-mortem buffer lint and out-of-context run

BUILD          ?= build
RECORD_BUILD   := $(BUILD)/record
RECORD_LIB     := rtl/lib/lfb_pkg.sv rtl/lib/vote3.sv rtl/lib/tmr_counter.sv rtl/lib/tmr_flag.sv \
	rtl/lib/secded_encode.sv rtl/lib/secded_decode.sv rtl/lib/secded_ram.sv
RECORD_WAIVERS := rtl/lib/lint.vlt rtl/record/lint.vlt

.PHONY: lint-record ooc-record

# any warning fails
lint-record:
	verilator --lint-only -Wall $(RECORD_WAIVERS) $(RECORD_LIB) -f flow/record.f --top-module lfb_post_mortem

# secded_ram clears its 16,384 words in a loop, longer than read_slang's default
# unroll limit of 4,000, so the list raises it
ooc-record:
	mkdir -p $(RECORD_BUILD)
	printf '%s\n' --unroll-limit=20000 $(RECORD_LIB) > $(RECORD_BUILD)/ooc_files.f
	cat flow/record.f >> $(RECORD_BUILD)/ooc_files.f
	$(MAKE) -f flow/flow.mk ooc UNIT=lfb_post_mortem FILELIST=$(RECORD_BUILD)/ooc_files.f

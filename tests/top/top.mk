# Top-level testbench: make test-top (CI cases), make test-top-long (full-length cases)

TOP_TB_BUILD   := build/top_tb
TOP_TB_SOURCES := tests/top/frames_pkg.sv tests/top/rgmii_phy.sv tests/top/beam_source.sv \
                  tests/top/dac_capture.sv tests/record/sdram_model.sv tests/top/tb_top.sv
TOP_TB_MODEL   := model/lfb_units.cpp model/lfb_model.cpp model/lfb_secded.cpp model/lfb_dpi.cpp \
                  tests/top/tb_top_dpi.cpp

# design under test: the image's file list and the primitive models
TOP_TB_FILES   := $(shell awk 'NF && !seen[$$0]++' flow/files.f 2>/dev/null)
TOP_TB_DUT     ?= $(TOP_TB_FILES) $(filter-out $(TOP_TB_FILES),rtl/top/lfb_top.sv) \
                  $(sort $(wildcard sim/primitives/*.v sim/primitives/*.sv))
TOP_TB_HOOKS   ?= tests/top
TOP_TB_OUT     ?= $(TOP_TB_BUILD)/obj

# The hooks of the post-mortem buffer, the recorder and the error counters'
# RAM name instances that lfb_top has only once those units are in the image.
TOP_TB_DEFINES ?= $(if $(shell grep -ls 'lfb_post_mortem' rtl/top/lfb_top.sv),+define+LFB_RECORD_HOOKS) \
                  $(if $(shell grep -ls 'lfb_error_counters' rtl/top/lfb_top.sv),+define+LFB_COUNTER_HOOKS)

TOP_CASES      := $(sort $(wildcard tests/cases/top/*.case))
TOP_LONG_CASES := $(sort $(wildcard tests/cases/top/long/*.case))
# The limit only catches a hung case. coefficient_unlock and config_near_reset
# took more than 240 s in make ci on 84cc10e beside three placements.
TOP_CASE_LIMIT ?= 600
TOP_LONG_LIMIT ?= 14400
TOP_JOBS       ?= $(shell nproc 2>/dev/null || echo 4)
TOP_BUILD_JOBS ?= 8

.PHONY: test-top test-top-long top-tb

top-tb: $(TOP_TB_OUT)/Vtb_top

$(TOP_TB_OUT)/Vtb_top: $(TOP_TB_SOURCES) $(TOP_TB_HOOKS)/hooks.svh $(TOP_TB_DUT) $(TOP_TB_MODEL) \
                       sim/model/lfb_model_dpi.sv model/lfb_model.h tests/top/top.mk tools/slow_classes.py
	mkdir -p $(TOP_TB_OUT)
	{ verilator --cc --exe --main --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top -Mdir $(TOP_TB_OUT) -I$(TOP_TB_HOOKS) \
	  $(TOP_TB_DEFINES) \
	  -CFLAGS "-std=c++17" \
	  -CFLAGS "-DLFB_DPI_HEADER='\"Vtb_top__Dpi.h\"' -I$(CURDIR)/model" \
	  sim/model/lfb_model_dpi.sv $(TOP_TB_DUT) $(TOP_TB_SOURCES) \
	  $(addprefix $(CURDIR)/,$(TOP_TB_MODEL)) && \
	  $(call VERILATED_MAKE,$(TOP_TB_OUT),Vtb_top,$(TOP_BUILD_JOBS)); } > $(TOP_TB_OUT)/build.txt 2>&1 \
	  || { tail -40 $(TOP_TB_OUT)/build.txt; exit 1; }

# The cases run side by side, each under a wall-clock limit. A crash, a
# time-out or a build failure counts as a failed case.
test-top:
	@$(MAKE) --no-print-directory top-tb || rm -f $(TOP_TB_OUT)/Vtb_top
	@sh tests/top/run_cases.sh $(TOP_TB_OUT)/Vtb_top $(TOP_CASE_LIMIT) $(TOP_JOBS) $(TOP_TB_BUILD)/runs $(TOP_CASES)

test-top-long:
	@$(MAKE) --no-print-directory top-tb || rm -f $(TOP_TB_OUT)/Vtb_top
	@sh tests/top/run_cases.sh $(TOP_TB_OUT)/Vtb_top $(TOP_LONG_LIMIT) $(TOP_JOBS) $(TOP_TB_BUILD)/runs $(TOP_LONG_CASES)

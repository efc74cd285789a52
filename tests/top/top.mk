# Top-level testbench: make test-top (CI cases), make test-top-long (full-length cases)

TOP_TB_BUILD   := build/top_tb
TOP_TB_SOURCES := tests/top/frames_pkg.sv tests/top/rgmii_phy.sv tests/top/beam_source.sv \
                  tests/top/dac_capture.sv tests/top/tb_top.sv
TOP_TB_MODEL   := model/lfb_units.cpp model/lfb_model.cpp model/lfb_secded.cpp model/lfb_dpi.cpp

# design under test: the image's file list and the primitive models
TOP_TB_FILES   := $(shell awk 'NF && !seen[$$0]++' flow/files.f 2>/dev/null)
TOP_TB_DUT     ?= $(TOP_TB_FILES) $(filter-out $(TOP_TB_FILES),rtl/top/lfb_top.sv) \
                  $(sort $(wildcard sim/primitives/*.v sim/primitives/*.sv))
TOP_TB_HOOKS   ?= tests/top
TOP_TB_OUT     ?= $(TOP_TB_BUILD)/obj

TOP_CASES      := $(sort $(wildcard tests/cases/top/*.case))
TOP_LONG_CASES := $(sort $(wildcard tests/cases/top/long/*.case))
TOP_CASE_LIMIT ?= 1800
TOP_LONG_LIMIT ?= 14400

.PHONY: test-top test-top-long top-tb

top-tb: $(TOP_TB_OUT)/Vtb_top

$(TOP_TB_OUT)/Vtb_top: $(TOP_TB_SOURCES) $(TOP_TB_HOOKS)/hooks.svh $(TOP_TB_DUT) $(TOP_TB_MODEL) \
                       sim/model/lfb_model_dpi.sv model/lfb_model.h tests/top/top.mk
	mkdir -p $(TOP_TB_OUT)
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs 8 --top-module tb_top -Mdir $(TOP_TB_OUT) -I$(TOP_TB_HOOKS) \
	  -CFLAGS "-std=c++17 -O2" \
	  -CFLAGS "-DLFB_DPI_HEADER='\"Vtb_top__Dpi.h\"' -I$(CURDIR)/model" \
	  sim/model/lfb_model_dpi.sv $(TOP_TB_DUT) $(TOP_TB_SOURCES) \
	  $(addprefix $(CURDIR)/,$(TOP_TB_MODEL)) > $(TOP_TB_OUT)/build.txt 2>&1 \
	  || { tail -40 $(TOP_TB_OUT)/build.txt; exit 1; }

# Each case runs under a wall-clock limit. A case passes only when its run
# exits cleanly and prints its own PASS line, so a crash, a time-out or a
# build failure counts as failed.
define top_run_cases
	@passed=0; failed=0; \
	mkdir -p $(TOP_TB_BUILD)/runs; \
	if [ -z "$(1)" ]; then echo "no case files found"; failed=1; fi; \
	if [ ! -x $(TOP_TB_OUT)/Vtb_top ]; then \
	  for c in $(1); do echo "FAIL  $$(basename $$c .case) (testbench did not build)"; failed=$$((failed + 1)); done; \
	else for c in $(1); do \
	  name=$$(basename $$c .case); log=$(TOP_TB_BUILD)/runs/$$name.log; \
	  plusargs=$$(sed -n 's/^plusargs //p' $$c || true); \
	  status=0; timeout $(2) $(TOP_TB_OUT)/Vtb_top +case=$$c $$plusargs > $$log 2>&1 || status=$$?; \
	  if [ "$${name#selfcheck_}" != "$$name" ]; then \
	    if [ $$status -eq 0 ] && grep -q "^FAIL " $$log && grep -q "samples differ from the model" $$log; then \
	      passed=$$((passed + 1)); echo "pass  $$name (failed as it must)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL  $$name (a wrong model was not caught, see $$log)"; \
	    fi; \
	  elif [ $$status -eq 0 ] && grep -q "^PASS " $$log && ! grep -q "^FAIL " $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); \
	    if [ $$status -eq 124 ]; then why="wall-clock limit of $(2) s"; else why="exit $$status"; fi; \
	    echo "FAIL  $$name ($$why, see $$log)"; { grep -m 8 -E "^(error|FAIL)" $$log || true; } | sed 's/^/      /'; \
	  fi; \
	done; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

test-top:
	@$(MAKE) --no-print-directory top-tb || rm -f $(TOP_TB_OUT)/Vtb_top
	$(call top_run_cases,$(TOP_CASES),$(TOP_CASE_LIMIT))

test-top-long:
	@$(MAKE) --no-print-directory top-tb || rm -f $(TOP_TB_OUT)/Vtb_top
	$(call top_run_cases,$(TOP_LONG_CASES),$(TOP_LONG_LIMIT))

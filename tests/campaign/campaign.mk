# Upset campaign: make campaign (full draw, outside CI) and make campaign-short (CI)
# Include after tests/top/top.mk and flow/flow.mk, whose file lists and netlist it uses.

CAMPAIGN_BUILD       := build/campaign
CAMPAIGN_OBJ         := $(CAMPAIGN_BUILD)/obj
CAMPAIGN_CASE        := tests/cases/campaign/window.case
CAMPAIGN_BUILD_JOBS  ?= 8
CAMPAIGN_SEED        ?= 1
CAMPAIGN_JOBS        ?= 6
CAMPAIGN_COUNT       ?= 10000
CAMPAIGN_WINDOW      ?= 25
CAMPAIGN_SHORT_JOBS  ?= 4
CAMPAIGN_SHORT_COUNT ?= 240
CAMPAIGN_SHORT_WINDOW ?= 4
CAMPAIGN_RUN_TURNS   ?= 3

.PHONY: campaign campaign-short campaign-flops campaign-every-flop campaign-tb

# Flops are taken from the RTL after proc, before any optimization merges or
# drops them. The synthesized netlist, when present, is compared copy by copy.
$(CAMPAIGN_BUILD)/rtl.json: $(TOP_TB_FILES) flow/files.f $(FLOW_DIR)/cells_bb.v
	mkdir -p $(CAMPAIGN_BUILD)
	yosys -q -p "read_slang --keep-hierarchy --empty-blackboxes --unroll-limit=20000 -v $(FLOW_DIR)/cells_bb.v -v flow/cells_slice.v -f flow/files.f \
	  --top lfb_top; hierarchy -top lfb_top; proc; write_json $@"

$(CAMPAIGN_BUILD)/upset_hooks.svh: $(CAMPAIGN_BUILD)/rtl.json tools/upset_campaign.py
	python3 tools/upset_campaign.py population --rtl $< --out $(CAMPAIGN_BUILD) \
	  $(if $(wildcard $(SYNTH_JSON)),--netlist $(SYNTH_JSON))

campaign-tb: $(CAMPAIGN_OBJ)/Vtb_campaign

$(CAMPAIGN_OBJ)/Vtb_campaign: $(CAMPAIGN_BUILD)/upset_hooks.svh tests/campaign/tb_campaign.sv \
                              tests/campaign/campaign_dpi.cpp $(TOP_TB_SOURCES) tests/top/hooks.svh \
                              $(TOP_TB_DUT) $(TOP_TB_MODEL) sim/model/lfb_model_dpi.sv model/lfb_model.h \
                              tools/slow_classes.py
	mkdir -p $(CAMPAIGN_OBJ)
	{ verilator --cc --exe --main --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-ENUMVALUE \
	  -Wno-MULTIDRIVEN --top-module tb_campaign -Mdir $(CAMPAIGN_OBJ) \
	  -Itests/top -I$(CAMPAIGN_BUILD) -CFLAGS "-std=c++17" \
	  -CFLAGS "-DLFB_DPI_HEADER='\"Vtb_campaign__Dpi.h\"' -I$(CURDIR)/model" \
	  sim/model/lfb_model_dpi.sv $(TOP_TB_DUT) $(TOP_TB_SOURCES) tests/campaign/tb_campaign.sv \
	  $(CURDIR)/tests/campaign/campaign_dpi.cpp $(addprefix $(CURDIR)/,$(TOP_TB_MODEL)) && \
	  $(call VERILATED_MAKE,$(CAMPAIGN_OBJ),Vtb_campaign,$(CAMPAIGN_BUILD_JOBS)); } \
	  > $(CAMPAIGN_OBJ)/build.txt 2>&1 || { tail -40 $(CAMPAIGN_OBJ)/build.txt; exit 1; }

CAMPAIGN_RUN = python3 tools/upset_campaign.py run --population $(CAMPAIGN_BUILD)/population.json \
               --binary $(CAMPAIGN_OBJ)/Vtb_campaign --case $(CAMPAIGN_CASE) --seed $(CAMPAIGN_SEED) \
               --run-turns $(CAMPAIGN_RUN_TURNS)

campaign: $(SYNTH_JSON) campaign-tb
	python3 tools/upset_campaign.py population --rtl $(CAMPAIGN_BUILD)/rtl.json --out $(CAMPAIGN_BUILD) \
	  --netlist $(SYNTH_JSON)
	$(CAMPAIGN_RUN) --out $(CAMPAIGN_BUILD)/full --count $(CAMPAIGN_COUNT) \
	  --window-turns $(CAMPAIGN_WINDOW) --jobs $(CAMPAIGN_JOBS)

# The limit covers a loaded build machine, on which the upset-free warm-up
# alone took about ten minutes and the whole draw 1,172 s
campaign-short: campaign-tb
	$(CAMPAIGN_RUN) --out $(CAMPAIGN_BUILD)/short --count $(CAMPAIGN_SHORT_COUNT) \
	  --window-turns $(CAMPAIGN_SHORT_WINDOW) --jobs $(CAMPAIGN_SHORT_JOBS) --limit 1800

# Protected flops are about 4 % of the population, so a uniform draw of 10,000
# reaches only some 350 of them. This draw takes the flops alone.
CAMPAIGN_FLOPS_COUNT ?= 2000

campaign-flops: campaign-tb
	$(CAMPAIGN_RUN) --out $(CAMPAIGN_BUILD)/flops --count $(CAMPAIGN_FLOPS_COUNT) --flops-only \
	  --window-turns $(CAMPAIGN_WINDOW) --jobs $(CAMPAIGN_JOBS)

# One upset on every protected flop bit, each at a random time in the window.
# A child takes 2 to 7 s on a loaded build machine, so some 33,000 flop bits
# on four jobs can take up to 16 hours.
CAMPAIGN_EVERY_LIMIT ?= 86400
CAMPAIGN_EVERY_DIR   ?= $(CAMPAIGN_BUILD)/every_flop

# CAMPAIGN_SELECT restricts the run to flop bits whose RTL path or module name
# matches one of its shell-style patterns, for example
# CAMPAIGN_SELECT="register_bank.copy_?.* secded_ram_check". Each pattern is
# quoted so that the shell does not expand it against the working directory.
CAMPAIGN_SELECT ?=

campaign-every-flop: campaign-tb
	$(CAMPAIGN_RUN) --out $(CAMPAIGN_EVERY_DIR) --count 0 --every-flop \
	  --window-turns $(CAMPAIGN_WINDOW) --jobs $(CAMPAIGN_JOBS) --limit $(CAMPAIGN_EVERY_LIMIT) \
	  $(if $(strip $(CAMPAIGN_SELECT)),--select $(foreach pattern,$(CAMPAIGN_SELECT),'$(pattern)'))

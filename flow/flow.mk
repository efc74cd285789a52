# Implementation flow for lfb_top: include from the top Makefile or run with make -f flow/flow.mk

FLOW_DIR   := build/flow
TOP        := lfb_top
LPF        := constraints/lfb.lpf
BANDS      := constraints/bands.py
BAND_REPAIR := constraints/band_repair.py
DEVICE     := --85k --package CABGA554 --speed 8
# Seed 4 routed first on the sixteenth and seventeenth routed runs, and seed 1
# had not finished after 20,558 s on the sixteenth
PNR_SEED   := 4
# static placer (run records Full image, first and second routed run) and
# router1, which got much further than router2 (fifth and sixth routed run)
PLACER     ?= static
ROUTER     ?= router1
SEEDS      := 1 2 3 4
FILELIST   ?= flow/files.f
STAMP      := python3 tools/stamp.py
YOSYS_DATDIR := $(shell yosys-config --datdir)

.PHONY: synth pack pnr pnr-seeds check-constraints check-constraints-cases check-bands-cases check-edge-restart-cases \
        check-pnr-log-cases check-crossings check-crossings-cases placement-png ooc ooc-all clocktest FORCE

# Synthesis

SYNTH_JSON := $(FLOW_DIR)/$(TOP).json

$(FLOW_DIR)/cells_bb.v:
	mkdir -p $(FLOW_DIR)
	ln -sf $(YOSYS_DATDIR)/ecp5/cells_bb.v $@

$(FLOW_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ "yosys flow/synth.ys $(YOSYS_DATDIR)" flow/synth.ys flow/cells_slice.v @$(FILELIST)

$(SYNTH_JSON): $(FLOW_DIR)/synth.stamp $(FLOW_DIR)/cells_bb.v
	cp $(FILELIST) $(FLOW_DIR)/files.f
	yosys -q -l $(FLOW_DIR)/synth.log -s flow/synth.ys
	@echo "synth: $(SYNTH_JSON), utilization in $(FLOW_DIR)/utilization.txt"

synth: $(SYNTH_JSON)

# Packing, run in CI

PACK_CMD = nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only \
           --log $(FLOW_DIR)/pack.log

# Stamps hash the netlist, so later stages rerun only when its content changes
$(FLOW_DIR)/pack.stamp: FORCE | $(SYNTH_JSON)
	@$(STAMP) $@ "$(PACK_CMD)" $(SYNTH_JSON) $(LPF)

$(FLOW_DIR)/pack.done: $(FLOW_DIR)/pack.stamp
	$(PACK_CMD) > /dev/null
	python3 tools/check_pnr_log.py $(FLOW_DIR)/pack.log
	touch $@

pack: $(FLOW_DIR)/pack.done

# Place and route on the committed seed

# ALLOW_FAIL=1 lets a run that misses timing finish routing and write its figures;
# the target still fails on the missed clocks after the band check.
# HEATMAP=1 keeps router2's congestion map of every iteration in heat/ (ROUTER=router2)
PNR_DIR = $(FLOW_DIR)/seed$(SEED)

# The copies are placed in two steps (constraints/bands.py). The first
# placement has the datapath fences alone and is not routed, so it takes
# --timing-allow-fail only to skip the timing check of a netlist without
# routes. Its flip-flop positions seed the copies of the second one.
SEED_POSITIONS := constraints/seed_positions.py
UNFENCED_CMD = LFB_FENCES=0 nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(SEED) \
               --placer $(PLACER) --placer-heap-cell-placement-timeout 0 --pre-place $(BANDS) \
               --no-route --timing-allow-fail --write $(PNR_DIR)/unfenced.json --log $(PNR_DIR)/unfenced.log
PNR_CMD = LFB_SEED_POSITIONS=$(PNR_DIR)/seeds.json nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(SEED) \
          --placer $(PLACER) --placer-heap-cell-placement-timeout 0 --router $(ROUTER) \
          --pre-place $(BANDS) --pre-route $(BAND_REPAIR) $(if $(filter 1,$(ALLOW_FAIL)),--timing-allow-fail) \
          $(if $(filter 1,$(HEATMAP)),--router2-heatmap $(PNR_DIR)/heat/iteration) \
          --report $(PNR_DIR)/report.json --detailed-timing-report --write $(PNR_DIR)/routed.json \
          --textcfg $(PNR_DIR)/lfb_top.config --log $(PNR_DIR)/pnr.log

$(FLOW_DIR)/seed%/pnr.stamp: SEED = $*
$(FLOW_DIR)/seed%/pnr.stamp: FORCE | $(SYNTH_JSON)
	@$(STAMP) $@ "$(UNFENCED_CMD) $(PNR_CMD)" $(SYNTH_JSON) $(LPF) $(BANDS) $(BAND_REPAIR) $(SEED_POSITIONS)

$(FLOW_DIR)/seed%/pnr.done: SEED = $*
$(FLOW_DIR)/seed%/pnr.done: $(FLOW_DIR)/seed%/pnr.stamp
	$(if $(filter 1,$(HEATMAP)),mkdir -p $(PNR_DIR)/heat)
	$(UNFENCED_CMD) > $(PNR_DIR)/unfenced.out
	python3 $(SEED_POSITIONS) $(PNR_DIR)/unfenced.json $(PNR_DIR)/seeds.json
	$(PNR_CMD) > $(PNR_DIR)/pnr.out
	ecppack --input $(PNR_DIR)/lfb_top.config --bit $(PNR_DIR)/lfb_top.bit
	python3 tools/check_bands.py $(PNR_DIR)/routed.json
	python3 tools/check_edge_restart.py $(PNR_DIR)/routed.json --report $(PNR_DIR)/report.json
	python3 tools/check_crossings.py $(PNR_DIR)
	python3 tools/check_pnr_log.py --routed $(PNR_DIR)/pnr.log
	touch $@

pnr: $(FLOW_DIR)/seed$(PNR_SEED)/pnr.done

# Four seeds side by side; every seed runs to its end and all four are summarized

pnr-seeds:
	-$(MAKE) -f flow/flow.mk -k -j4 $(foreach seed,$(SEEDS),$(FLOW_DIR)/seed$(seed)/pnr.done)
	python3 tools/check_pnr_log.py --routed --summary $(foreach seed,$(SEEDS),$(FLOW_DIR)/seed$(seed)/pnr.log)

# Constraint and band checks

check-constraints: $(SYNTH_JSON)
	python3 tools/check_constraints.py --lpf $(LPF) --doc doc/pinplan.rst --netlist $(SYNTH_JSON)

check-constraints-cases:
	sh tests/cases/constraints/run.sh

check-bands-cases:
	sh tests/cases/bands/run.sh
	sh tests/cases/bands/repair/run.sh

check-edge-restart-cases:
	sh tests/cases/edge_restart/run.sh

check-pnr-log-cases:
	sh tests/cases/pnr_log/run.sh

# Clock crossings of the routed image against constraints/crossings.txt and their routed bound
check-crossings:
	python3 tools/check_crossings.py $(FLOW_DIR)/seed$(PNR_SEED)

check-crossings-cases:
	sh tests/cases/crossings/run.sh

placement-png: $(FLOW_DIR)/seed$(PNR_SEED)/pnr.done
	python3 tools/placement_png.py $(FLOW_DIR)/seed$(PNR_SEED)/routed.json $(FLOW_DIR)/placement.png

# Out-of-context closure of one unit: 133 MHz for 100 MHz units, 167 MHz for 125 MHz units,
# 67 MHz for control-domain units

OOC_125_UNITS := lfb_mac_rx lfb_mac_tx lfb_rgmii_rx lfb_rgmii_tx lfb_frame_buffer lfb_transmit_buffer
OOC_67_UNITS  := lfb_register_engine lfb_register_bank lfb_recorder_control lfb_error_counters
OOC_MHZ = $(if $(filter $(UNIT),$(OOC_125_UNITS)),167,$(if $(filter $(UNIT),$(OOC_67_UNITS)),67,133))
OOC_DIR = $(FLOW_DIR)/ooc/$(UNIT)

ooc: $(FLOW_DIR)/cells_bb.v
	@test -n "$(UNIT)" || { echo "ooc: give UNIT=<module>"; exit 1; }
	mkdir -p $(OOC_DIR)
	yosys -q -l $(OOC_DIR)/synth.log -p "read_slang --keep-hierarchy --empty-blackboxes --unroll-limit=20000 \
	    -v $(FLOW_DIR)/cells_bb.v -v flow/cells_slice.v -f $(FILELIST) --top $(UNIT); \
	    synth_ecp5 -top $(UNIT) -nowidelut -json $(OOC_DIR)/$(UNIT).json; \
	    tee -o $(OOC_DIR)/utilization.txt stat -top $(UNIT)"
	nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(OOC_MHZ) --seed $(PNR_SEED) --placer $(PLACER) \
	    --json $(OOC_DIR)/$(UNIT).json --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log > /dev/null
	python3 tools/check_pnr_log.py $(OOC_DIR)/pnr.log

# Every unit that nextpnr can place alone, three at a time; a unit that misses
# its clock fails its own run and the others still finish
OOC_UNITS := lfb_front_end lfb_filter_bank lfb_equalizer lfb_synthesizer lfb_timing \
             lfb_post_mortem lfb_recorder_writer lfb_recorder_fifo lfb_sdram lfb_recorder_control \
             lfb_register_bank lfb_register_engine lfb_error_counters lfb_mac_rx lfb_mac_tx lfb_transmit_buffer \
             lfb_frozen_reader

ooc-all:
	$(MAKE) -k -j3 $(addprefix ooc-unit-,$(OOC_UNITS)); status=$$?; \
	for unit in $(OOC_UNITS); do printf '%-22s ' $$unit; \
	    grep -h 'Max frequency' $(FLOW_DIR)/ooc/$$unit/pnr.log | tail -n 1; done; exit $$status

ooc-unit-%:
	mkdir -p $(FLOW_DIR) && $(MAKE) --no-print-directory ooc UNIT=$* > $(FLOW_DIR)/ooc-$*.txt 2>&1

# Clock-structure test

clocktest:
	sh tests/clocktest/run.sh build/clocktest

.SECONDARY:

FORCE:

# ECP5 primitive simulation models and their unit tests

PRIMITIVE_MODELS := $(wildcard sim/primitives/*.v)
PRIMITIVE_BUILD := build/primitives

# Yosys cell library without its DP16KD black box, for netlist simulation
# (read with -DNO_INCLUDES -I$(YOSYS_ECP5_CELLS))
YOSYS_ECP5_CELLS ?= /usr/local/share/yosys/ecp5
PRIMITIVE_CELLS_SIM := $(PRIMITIVE_BUILD)/cells_sim_ecp5.v

.PHONY: test-primitives

test-primitives:
	YOSYS_ECP5_CELLS=$(YOSYS_ECP5_CELLS) tests/primitives/run_tests.sh $(PRIMITIVE_BUILD)

$(PRIMITIVE_CELLS_SIM): $(YOSYS_ECP5_CELLS)/cells_sim.v
	@mkdir -p $(dir $@)
	sed '/^(\* blackbox \*)$$/,/^endmodule/d' $< > $@
	! grep -q 'module DP16KD' $@

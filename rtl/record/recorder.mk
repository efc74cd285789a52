# Transient recorder: lint of the unit against the ECP5 primitive models

.PHONY: lint-recorder

lint-recorder:
	verilator --lint-only -Wall rtl/lib/lint.vlt rtl/record/lint.vlt sim/primitives/ODDRX1F.v sim/primitives/LUT4.v \
	    -f flow/recorder.f --top-module lfb_recorder

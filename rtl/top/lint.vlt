`verilator_config
// Small helper modules sit in the file of the module that uses them.
lint_off -rule DECLFILENAME -file "*rtl/top/*.sv"

// Power-on counters and clock monitors start from their configuration
// values and have no reset on purpose.
lint_off -rule PROCASSINIT -file "*rtl/top/lfb_clocks.sv"

// Status and test outputs that no unit reads yet (clock presence, gearbox
// ready, carrier index).
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lfb_top.sv"

`verilator_config
// Small helper modules sit in the file of the module that uses them.
lint_off -rule DECLFILENAME -file "*rtl/top/*.sv"

// Power-on counters and clock monitors start from their configuration
// values and have no reset on purpose.
lint_off -rule PROCASSINIT -file "*rtl/top/lfb_clocks.sv"

// The gearbox release flip-flops start from their configuration values and
// have no reset on purpose.
lint_off -rule PROCASSINIT -file "*rtl/dac/lfb_dac.sv"

// The reference monitor exists as a clock load for the DCSC output.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lfb_clocks.sv" -match "*reference_present*"

// The carrier index is read by the top-level testbench only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lfb_top.sv" -match "*carrier_index*"

// The label beside the DAC samples is read whole by the top-level testbench,
// and the DAC end needs only its bank.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/lfb_top.sv" -match "*synth_label*"

// The gearbox steps of each copy sit in the DAC end's file.
lint_off -rule DECLFILENAME -file "*rtl/dac/lfb_dac.sv"

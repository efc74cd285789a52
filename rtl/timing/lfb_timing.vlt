`verilator_config
// Copy modules sit in the file of the module that instantiates them.
lint_off -rule DECLFILENAME -file "*rtl/timing/*.sv"
// The bunch reset is also sampled as data, to latch it as a mute cause.
lint_off -rule SYNCASYNCNET -file "*rtl/timing/lfb_timing.sv"

`verilator_config
// Each triplicated module keeps its copy module in the same file.
lint_off -rule DECLFILENAME -file "*rtl/eth/*.sv"
lint_off -rule DECLFILENAME -file "*rtl/regs/*.sv"

// The two ports of a frame buffer are on different clocks, so the storage is
// written from two clocked blocks on purpose.
lint_off -rule MULTIDRIVEN -file "*rtl/eth/lfb_frame_buffer.sv" -match "*memory*"

// The packages hold the constants of both the register path and the bank.
lint_off -rule UNUSEDPARAM -file "*rtl/eth/lfb_eth_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/eth/lfb_engine_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/regs/lfb_regs_pkg.sv"

// The engine's table functions take the whole state and read a few fields.
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/lfb_register_engine.sv" -match "*function variable*'s'*"

// The bank takes only the status type from the timing package.
lint_off -rule UNUSEDPARAM -file "*rtl/timing/lfb_timing_pkg.sv"
lint_off -rule MULTIDRIVEN -file "*rtl/eth/lfb_transmit_buffer.sv" -match "*memory*"

`verilator_config
// Each triplicated module keeps its side and copy modules in the same file.
lint_off -rule DECLFILENAME -file "*rtl/record/*.sv"

// A record takes only the bucket of its label.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_post_mortem.sv" -match "*'record_label'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_recorder_writer.sv" -match "*record_label*"

// The package holds the sizes of the whole recorder, and the stream takes
// only its types from the register path's package.
lint_off -rule UNUSEDPARAM -file "*rtl/record/lfb_recorder_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/eth/lfb_eth_pkg.sv"

// The FIFO's two ports are on different clocks, so the storage is written
// from two clocked blocks on purpose.
lint_off -rule MULTIDRIVEN -file "*rtl/record/lfb_recorder_fifo.sv" -match "*memory*"

// Step functions take the whole state and inputs and read a few fields.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/*.sv" -match "*function variable*"

// The answer reads only the recorder flags of the voted controller state.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_sdram.sv" -match "*Bits of signal are not used: 'state'*"

// A control copy decodes the request and forwards the word from the vote.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_recorder_control.sv" -match "*'request'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_recorder_control.sv" -match "*'state_voted'*"

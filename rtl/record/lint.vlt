`verilator_config
// Each triplicated module keeps its side and copy modules in the same file.
lint_off -rule DECLFILENAME -file "*rtl/record/*.sv"

// The package holds the sizes of the whole recorder.
lint_off -rule UNUSEDPARAM -file "*rtl/record/lfb_recorder_pkg.sv"

// The FIFO's two ports are on different clocks, so the storage is written
// from two clocked blocks on purpose.
lint_off -rule MULTIDRIVEN -file "*rtl/record/lfb_recorder_fifo.sv" -match "*memory*"

// The writer needs only the bucket of the record's label.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_recorder_writer.sv" -match "*record_label*"

// Step functions take the whole state and inputs and read a few fields.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/*.sv" -match "*function variable*"

// The answer reads only the recorder flags of the voted controller state.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_sdram.sv" -match "*Bits of signal are not used: 'state'*"

// A control copy decodes the request and forwards the word from the vote.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_recorder_control.sv" -match "*'request'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_recorder_control.sv" -match "*'state_voted'*"

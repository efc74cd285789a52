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

`verilator_config
// The installed ECP5 black boxes are declarations only.
lint_off -file "*/yosys/ecp5/cells_bb.v"
lint_off -file "*flow/cells_slice.v"

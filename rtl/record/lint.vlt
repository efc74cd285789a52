`verilator_config
// The buffer's copy module sits in the file of the buffer.
lint_off -rule DECLFILENAME -file "*rtl/record/lfb_post_mortem.sv" -match "*lfb_post_mortem_copy*"

// A record takes only the bucket of its label.
lint_off -rule UNUSEDSIGNAL -file "*rtl/record/lfb_post_mortem.sv" -match "*'record_label'*"

// The buffer's port B only writes, so no check copy decodes its word.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lib/secded_ram.sv" -match "*'access_code'*"

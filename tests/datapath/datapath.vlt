`verilator_config
// The fiducial capture and read gap copies sit in the file of the unit that uses them.
lint_off -rule DECLFILENAME -file "*rtl/frontend/lfb_adc_capture.sv" -match "*lfb_fiducial_capture*"
lint_off -rule DECLFILENAME -file "*rtl/frontend/lfb_adc_capture.sv" -match "*lfb_read_gap*"

// The history write uses the bucket and turn of a label, the table read its bucket and bank.
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter/lfb_filter_bank.sv" -match "*write_label_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/frontend/lfb_front_end.sv" -match "*'label'*"

// The IDDRX1F simulation model stands in for the primitive during lint.
lint_off -file "*sim/primitives/IDDRX1F.v"

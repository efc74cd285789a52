flow/stub/stub_copy.sv
flow/stub/lfb_top.sv

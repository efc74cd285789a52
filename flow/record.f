rtl/record/lfb_post_mortem.sv

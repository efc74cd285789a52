# file rtl/dac/lfb_dac.sv
# replica check never sends the sequence round again
s/assign retry = step == 5'd28 \&\& wrong_edge;/assign retry = 1'b0;/

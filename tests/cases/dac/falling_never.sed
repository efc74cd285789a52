# file rtl/dac/lfb_dac.sv
# attempt bit 1 never set, so the falling-edge release is never used
s/else       attempt <= attempt_voted + {1'b0, retry};/else       attempt <= {1'b0, attempt_voted[0] ^ retry};/

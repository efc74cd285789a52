# file rtl/dac/lfb_dac.sv
# fine trim one sample too long
s/window\[PHASES + k - int.(fine_trim)\]/window[PHASES + k - 1 - int'(fine_trim)]/

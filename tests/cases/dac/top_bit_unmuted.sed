# file rtl/dac/lfb_dac.sv
# top data bit passes the mute
s/pin_samples\[k\] = silent ? '0 : trimmed\[k\];/pin_samples[k] = silent ? {trimmed[k][DAC_BITS-1], (DAC_BITS-1)'('0)} : trimmed[k];/

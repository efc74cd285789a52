# file rtl/dac/lfb_dac.sv
# mute taken from copy A alone
s/assign silent_copies = mute_copies | running_copies;/assign silent_copies = {3{mute_copies[0]}} | running_copies;/

# file rtl/dac/lfb_dac.sv
# attempt held at 0, so every round releases on the same rising release-clock edge
s/if (reset) attempt <= '0;/if (1'b1) attempt <= '0;/

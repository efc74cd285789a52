# file rtl/dac/lfb_dac.sv
# late flag held at 0, so every round releases on the rising bunch edge
s/if (reset) late <= 1'b0;/if (1'b1) late <= 1'b0;/

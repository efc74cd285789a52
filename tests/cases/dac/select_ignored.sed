# file rtl/top/lfb_clocks.sv
# DCSC select ignored
s/.SEL0(reference_on_lo)/.SEL0(1'b0)/
